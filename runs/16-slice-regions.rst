16: the slice gate split by region, each copy padded to the core registers around it
====================================================================================

Run 15's placement (RTL of 8d66dda) through the tree stage of 38f3d3b, from the clock tree to the global
route, in a folder of its own with ``NUM_CORES=6``. It was judged the same way as run 15.

Cause and change
----------------

One slice tree from the slice gate at the root spread 286 to 473 ps at SS over the east edge and the north
band (run 14), and balancing matched only its mean to the core registers'. The worst crossings were slice
launch flops late or early against the core registers next to them, and the worst hold at SS in run 15
(-86.2 ps) was one of them. The slice gate is now split by the same bisection as the functional gates, into
copies of at most 160 sinks within 120 um. Every copy stays beside the root mux with a BUFx16f and a tree of
its own, and each is padded until its registers' mean latency is within 8 ps of the mean of the core
registers around them (within 10 um of their bounding box).

The first try of this run left the copies where the tree builder had moved them, in the middle of their
sinks, so the root net ran to twelve places over the die and the gated core registers' mean latency rose
from 352.6 to 551.6 ps. The stage now puts every copy back beside the root mux after the tree is built.

.. code-block:: text

   slice gate split into 12 regions
   balance slice_region3  4 buffers, mean latency  262.2 ->  355.2 ps (target  361.2)
   balance slice_region4  4 buffers, mean latency  271.3 ->  364.0 ps (target  361.6)
   balance slice_region8  4 buffers, mean latency  265.6 ->  357.5 ps (target  345.3)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics unless stated)
     - Run 15 (one slice tree)
     - Run 16 (slice regions)
   * - setup after the tree's repair, SS, placement parasitics
     - -18.1 ps, 11 endpoints
     - -19.7 ps, 7 endpoints
   * - hold buffers
     - 2,091, met
     - 2,100, met
   * - global route
     - no overflow, 1,319,707 um
     - no overflow, 1,302,495 um
   * - WNS / TNS at SS
     - -186.6 / -61,424.8 ps
     - -110.0 / -8,396.6 ps
   * - worst hold at SS
     - -86.2 ps
     - -12.6 ps
   * - core_clk insertion SS / TT / FF
     - 492.4 / 399.4 / 351.5 ps
     - 436.0 / 352.1 / 308.4 ps
   * - core_clk skew SS / TT / FF
     - 163.4 / 144.2 / 135.1 ps
     - 89.1 / 79.0 / 75.8 ps
   * - slice_clk insertion and skew at SS
     - 395.9 ps, 100.4 ps
     - 375.8 ps, 72.3 ps (TT 302.2 and 53.8, FF 266.3 and 43.5)
   * - crossing skew at SS, core to slice and slice to core (setup / hold)
     - 118.4 / 91.3, 106.5 / 119.0 ps
     - 60.4 / 60.5, 59.0 / 90.5 ps (4 endpoints over 80)
   * - crossing skew at TT and FF
     - up to 111.3 and 108.0 ps
     - up to 71.5 and 60.8 ps, every crossing within 80

The worst setup endpoints are functional clock gates' enables (-110.0 ps), the error status and the
descriptor's ``active`` flag, which the core reset drives; the core reset copies of b9e9c0a were not in
this run's RTL. The latest core registers are bank write-data registers in the register channel (436.0 ps at
SS).

What this decided
-----------------

The slice regions are kept: every crossing meets 80 ps at TT and FF, and at SS all but four hold endpoints
(90.5 ps). The core tree still misses 350 ps at SS (436.0) and its skew 80 ps at SS (89.1). The next run
takes the core reset copies from synthesis.

Not checked here: detailed routing, extracted parasitics, mode shift, the gate-level runs.
