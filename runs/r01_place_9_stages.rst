Run r01: placement of the nine-stage pipeline
=============================================

The first placement of the whole block, with every unit and the four SRAMs, used the nine-stage pipeline of the
first specification at ``LINEAR_TAPS`` = 3. The datapath of that pipeline was never committed; the control units
were those of commit ea4583d. Placement ran through ORFS detailed placement without timing repair.

Synthesis gave 42,641 logic cells (43,361 buffers from ABC removed at the floorplan) with 3,794 flip-flops. The die
was 1,888 x 944 um at 53.8% starting utilization.

The slow corner (1.08 V, 125 C, 5% derates, 0.22 ns uncertainty, placement parasitics) read a worst setup slack of
-1.85 ns and a total of -271 ns::

   u_datapath.g_tap[4].u_tap.error_for_i_s8[1]/D   6.58   8.43   -1.85 (VIOLATED)
   u_datapath.g_tap[0].u_tap.coefficient_q[14]/D   6.71   7.74   -1.03 (VIOLATED)
   u_datapath.g_tap[4].u_tap.product_q_s5[15]/D    6.68   7.41   -0.73 (VIOLATED)

The worst paths were the slicer's error sign together with the LMS terms (S8), the update (S9) and the complex
multiply (S5). Synthesis of the datapath alone, without wires, had already put S5 at -0.77 ns and the gain multiply
at -0.59 ns: a rounded complex multiply is about 7.5 ns of slow-corner logic in this library, against 6.7 ns
available. Sizing cannot recover that, so the pipeline was re-cut to eleven stages (complex and gain multiplies split
after their exact products, slicer split after the threshold comparisons). Latency moved from 9 to 11 cycles
forward and for the update, inside the limits of 13 and 14. Run r02 is the result.
