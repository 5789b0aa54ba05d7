05: placement of the depth-4 netlist
====================================

Commit 25e14d3, with ``SLICE_QUEUE_DEPTH`` = 4 and the throughput fixes of run 04, through the whole flow to detailed placement (``make place``, 10 threads, 64 minutes, of which timing-driven global placement took about 48).

Synthesis gave 95,060 cells (10.3% SLVT) with 28,800 flops and 488 clock gates. The floorplan sized from it is 185.76 x 260.28 um (core), 190.08 x 264.60 um (die), with a keep-out of 92.88 x 51.84 um in the north-east corner and 54.04% utilization by the plan's definition (16,746 um2 of standard cells after the scan swap, 6,782 um2 of macros). Global placement ended with WNS -31.5 ps and TNS -1,116 ps before repair.

After scan stitching, repair and detailed placement, at SS with ideal clocks:

.. code-block:: text

   cells 100507, area 17451.9 um2, SLVT 5495 (5.5%)
   clock pair            endpoints failing   WNS ps      TNS ps
   core_clk  -> core_clk     75397        0        2.6         0.0
   core_clk  -> slice_clk     4533        0       33.1         0.0
   core_clk  -> cfg_clk        102        0      252.5         0.0
   slice_clk -> core_clk      9741        0        1.6         0.0
   slice_clk -> slice_clk     6047        0      138.4         0.0
   slice_clk -> cfg_clk          1        0     1223.7         0.0
   cfg_clk   -> core_clk       352        0      118.7         0.0
   cfg_clk   -> cfg_clk        172        0     1206.4         0.0

Against run 03 (depth 8, before the throughput fixes), the placed count fell from 109,044 to 100,507 cells, and the core-to-slice pair fell from +100.6 to +33.1 ps: its worst path is now the response ready computation (``u_gather.line_valid`` to ``u_port.ready_q``), which the throughput fix lengthened. The worst core path is still the row output, from the output queue's read pointer through its read mux:

.. code-block:: text

   Startpoint: u_rob.u_delivery.head_ptr[1]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: eng_row_data[449] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock core_clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_rob.u_delivery.head_ptr[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.7   58.0   75.6   75.6 ^ u_rob.u_delivery.head_ptr[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       18   31.1   87.6   63.3  138.9 ^ place12178/Y (BUFx5_ASAP7_75t_L)
       30   41.3   97.8   74.6  213.5 ^ place12177/Y (BUFx6f_ASAP7_75t_L)
       56   50.4  119.6   83.6  297.1 ^ place12173/Y (BUFx6f_ASAP7_75t_L)
        1    5.1   82.8  105.1  402.2 ^ _103607_/Y (AO21x1_ASAP7_75t_R)
        1    6.1   20.2   36.9  439.1 ^ place2117/Y (BUFx6f_ASAP7_75t_L)
        1   11.0   88.4   68.1  507.2 ^ output14699/Y (BUFx2_ASAP7_75t_R)
                   88.6    2.4  509.6 ^ eng_row_data[449] (out)
                                509.6   data arrival time
   
                    0.0  888.9  888.9   clock core_clk (rise edge)
                           0.0  888.9   clock network delay (ideal)
                         -26.7  862.2   clock uncertainty
                           0.0  862.2   clock reconvergence pessimism
                        -350.0  512.2   output external delay
                                512.2   data required time
   -------------------------------------------------------------------------
                                512.2   data required time
                               -509.6   data arrival time
   -------------------------------------------------------------------------
                                  2.6   slack (MET)
   
   
   Startpoint: u_rob.u_delivery.head_ptr[1]$_SDFF_PN0_

Every pair meets before the clock tree, but the row outputs, the slice-to-core paths from the slice reset synchronizer (+1.6 ps) and the response ready paths have little room for it. Taking the row data straight from a flop is the change that the clock tree run will most likely need. Hold, skew and insertion delay are not measured before the tree.
