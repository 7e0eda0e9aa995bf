Placement of the frozen RTL
===========================

``make synth place`` took the RTL of commit 470f4cd, with ``SLOTS`` = 12,
through synthesis, the floorplan, the scan swap, the power grid, global
placement, chain stitching and detailed placement. Synthesis took 5.7
minutes on four threads (high effort) and the layout steps 41 s on six.

Size
----

=================================  ===================================
figure                             value
=================================  ===================================
synthesized cells                  87,848 (10,423 flops, 12 macros)
placed instances                   104,956: 99,876 cells, 12 macros,
                                   5,068 taps
die                                152.658 x 228.960 um (34,953 um2),
                                   height 1.4998 times the width
utilization, floorplan with scan   48.29%
utilization, placed                51.06%
SLVT share of cells                17.58% (limit 28%)
=================================  ===================================

The plan estimated 50,000 instances and 117 by 176 um. The first synthesis
of the full RTL gave 83,800 cells at ``SLOTS`` = 12 and 97,000 at 20, with
the matrix near 51,000 cells and the cancel picker near 24,000 (record of
the first synthesis). No legal ``SLOTS`` reaches the estimate, so 12, the
nearest, was kept. The difference comes from the four 128-to-1 producer-row
gathers, the per-row update from four responses and the picker's age buckets
over 128 rows, which the plan's area estimate did not count.

Timing
------

At SS in ``func``, with the scan flops, the clock gates, 5% derates and
35 ps of uncertainty, ideal clocks and estimated wires::

   worst setup slack 57.8 ps against a limit of -58.8 ps
   u_cancel_picker.pick_index[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1109.30 1051.49   57.81 (MET)

The ten worst endpoints are all bits of the picker's index register. The
earlier netlist of the day, with the picker selecting its fill mask in the
same cycle, missed by 167.8 ps at these endpoints and at the matrix's wake
base registers (371 endpoints). The picker now reads the mask from the
registered pick index in the following cycle, and the gather runs in W0.

Scan
----

Fifteen chains of 689 or 690 flops in ``core_clk`` and one of 78 in
``ring_clk``. No chain ends on a synchronizer's first stage. ``scan_en``
reaches its 10,455 pins through its own tree of 597 buffers and inverters,
largest fanout 55.

Checks
------

The placement check passed in both modes (no unconstrained endpoint, no
constraint that matches nothing, macros legal, every supply pin
connected), and the layout checker passed. Not checked at this stage: hold,
routability, clock tree and IR drop.
