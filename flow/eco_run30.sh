#!/bin/bash
# The metal ECO on run 30's route (a clean clone of 573806c, `make views NUM_CORES=8` from an empty folder), then
# the Vt-swap ECO, the final database and the views from it. Run from the root of a checkout at or after the commit
# that added this script, with build/flow holding run 30's route.odb, route.spef, final.def and
# reports/detail_route_drc.rpt; the route and everything before it are held as they are (make -o).
#   hold: one endpoint under 1 ps at FF on the route's parasitics (scan_in[11] to
#         u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_/SI) gets a hold cell ahead of it
#   slew: each net with a pin over 300 ps at FF gets a second driver (net9722, net9975)
#   router: scan_enable_trunk_5, the violation at the keep-out's west edge, is rerouted with a guard beside it
#   V1.S.2: clknet_leaf_189_core_clk_g's access via on an ICGx8DC's CLK pin stood 20.6 nm corner to corner from the
#           cell's own V1; the net is rerouted with that via's place guarded on V1
#   DRT-1231: untouched nets whose pins lost their access in the router's first pass (scan_enable_leaf_906, then
#             scan_enable_leaf_750, both SE pins of SDFHx1 cells at x = 167.346 um) are unwired as well, with every
#             other SE net of that column; a third try stopped on DRT-1231 in the router's second pass at a D pin
#             (u_rob.u_delivery.check_data[139]), so every net is unwired and routed again from the guides
#             (ECO_METAL_UNWIRE_ALL=1, up to 10 passes as in the route); a try that still stops on DRT-1231 adds the
#             pin's net and runs again
#   open net: the router left eco_hold_net_123823 (hold cell to SI) without a wire and reported no violation, which
#           sign-off's lvs and parasitics found; flow/eco_run30_wire.tcl draws it by hand on free tracks, and the
#           extraction, the Vt swaps and the views are made again after it
#   clock slew: after the route from the guides, _150355__region2_clock ran as one 40 um chain and read 60.737 ps
#           at TT on 8 pins against 60 (run 33's sign-off); flow/eco_run33_clock.tcl adds an M5 strap from its trunk
#           to its north cluster and cuts the chain in two, which reads 42.6 ps at most on this extraction
set -e
HOLD='-o build/flow/route.odb -o build/flow/route.spef'
EXTRA="clknet_leaf_189_core_clk_g scan_enable_leaf_906 scan_enable_leaf_750 scan_enable_leaf_747 scan_enable_leaf_846
  scan_enable_leaf_1104 scan_enable_leaf_1199 net18118 net18131 net18139"
for try in 1 2 3 4; do
  test -f build/flow/eco_metal.odb.written && break
  if make -f flow/flow.mk $HOLD build/flow/eco_metal.odb ROUTE_CORES=${ROUTE_CORES:-8} \
      ECO_METAL_HOLD_MARGIN=1 ECO_EXTRA_NETS="$(echo $EXTRA)" \
      ECO_GUARD_BOXES='V1 173.803 161.095 173.831 161.123' ECO_METAL_UNWIRE_ALL=1 ECO_ROUTE_ITERATIONS=10; then
    break
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' build/flow/logs/eco_metal.log | head -1)
  test -n "$pin" || { echo "eco_metal stopped without DRT-1231"; exit 1; }
  net=$(python3 - "$pin" <<'PY'
import re, sys
inst, term = sys.argv[1].rsplit('/', 1)
nets = False
with open('build/flow/final.def') as f:
    for line in f:
        if line.startswith('NETS'):
            nets = True
        elif line.startswith('END NETS'):
            break
        elif nets:
            m = re.match(r'\s*- (\S+)', line)
            if m:
                net = m.group(1)
            if f'( {inst} {term} )' in line:
                print(net)
                break
PY
)
  test -n "$net" || { echo "no net found for $pin"; exit 1; }
  echo "try $try stopped on DRT-1231 at $pin: $net unwired as well"
  EXTRA="$EXTRA $net"
done
test -f build/flow/eco_metal.odb.written
ECO_INPUT=build/flow/eco_metal.odb ECO_OUTPUT=build/flow/eco_metal_wired.odb \
  openroad -no_init -no_splash -exit -log build/flow/logs/eco_run30_wire.log flow/eco_run30_wire.tcl
if test -f build/flow/eco_metal_wired.odb; then
  mv build/flow/eco_metal_wired.odb build/flow/eco_metal.odb
  rm -f build/flow/eco_metal.spef build/flow/eco_vt*.odb
fi
ECO_INPUT=build/flow/eco_metal.odb ECO_OUTPUT=build/flow/eco_metal_clock.odb \
  openroad -no_init -no_splash -exit -log build/flow/logs/eco_run33_clock.log flow/eco_run33_clock.tcl
if test -f build/flow/eco_metal_clock.odb; then
  mv build/flow/eco_metal_clock.odb build/flow/eco_metal.odb
  rm -f build/flow/eco_metal.spef build/flow/eco_vt*.odb
fi
make $HOLD -o build/flow/eco_metal.odb views ECO_VT_SOURCE=eco_metal NUM_CORES=${NUM_CORES:-8}
