Whole sign-off of the frozen RTL
================================

The sign-off command ran every check on the routed layout of the RTL frozen
at commit 470f4cd, from a copy of the routed DEF, GDS and synthesized
netlist (``-D layout=`` and ``-D netlist=``) so that the flow could go on
meanwhile, with four jobs and ``--record``::

   signoff run signoff/novara_rpl.toml -D layout=build/signoff_inputs \
       -D netlist=build/signoff_inputs --out build/signoff_final -j 4 --record

That layout is the one that a clean checkout of commit c032ec9 rebuilds: its
routed DEF and synthesized netlist had the same checksums.

Results
-------

==============  =========================================================
check           result
==============  =========================================================
lock, design    passed
bench           16 of 16 (twelve runs), figures as in the testbench
coverage        passed
mutants         passed: survivors 8, 26, 27 and 107 of the draw
gatesim         24 of 24: synthesized and final netlists, three random
                starts and all ones
size            passed (87,848 cells against 150,000)
structure       passed
equiv, rtl      passed, with scan_en held at 0
crossings       6 of 6 (reset, synchronizers, qualified status word)
placement       passed
macros, grid    passed
power           4 of 4
ir              VDD 11.01 mV (1.75%), VSS 8.59 mV (1.36%), limit 2.4%
routing         error: a tile of the router check was killed for memory
drc, lvs        passed (80,776 markers in 12 rules that stock blocks break)
parasitics      passed
slack           36 of 36
corners         passed
electrical      13 of 13
clocks          16 of 16
sdc             23 of 23
constrained     19 of 19
exceptions      3 of 3 (14 exceptions, 104 endpoints)
goals           6 of 6
record          19 figures written to ``runs/signoff.csv``
==============  =========================================================

The run took 85 minutes, most of it in the constraint audit, which traces
each of the 1,812 ports before and after the exceptions in each mode. It
ended::

   SIGNOFF FAIL novara_rpl (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at SS on the virus run was 38.86 mW, with the twelve SRAMs counted at
their stated 22.4 mW. The synthesized netlist holds 87,836 cells besides the
twelve macros.

Worst slack by mode and corner, from the run's own reports, in ps:

=====  ======  ======  ======
mode   corner  setup   hold
=====  ======  ======  ======
func   SS      25.6    20.9
func   TT      211.8   15.1
func   FF      282.2   11.4
shift  SS      976.0   20.9
shift  TT      1046.3  15.1
shift  FF      1083.4  11.4
=====  ======  ======  ======

The worst setup path at SS ends at the cancel picker's index register, as at
placement. The worst drops lie at SRAM pins: VDD at
``u_payload_t1_odd_hi`` (121.4, 10.8 um) and VSS at ``u_payload_t0_even_hi``
(81.7, 217.8 um), both at the east end of a macro row, where the macros'
stated power enters a row of straps that the macros interrupt. The map is
``doc/images/ir_map.png`` (VDD left, VSS right, blue 0 to red 11.0 mV).

The router check failed only because the kernel ended one of its tiles::

   error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 75 STEP 3042 ;
   Out of memory: Killed process 18541 (openroad.bin) ... anon-rss:8814636kB

A second whole sign-off run had been started beside this one, which took
the memory. A routing-only run on the same layout then passed::

   PASS  routing      6 of 6 items passed, 853 s

The item stands in ``signoff/pending`` until a whole run passes it.

The project's own checks on the same layout: utilization 48.32% at the
floorplan, SLVT 19.34%, IR at 1.25 times virus power 2.18% (VDD) and 1.70%
(VSS) of 0.63 V, the scan shift flushed all 16 chains of the final netlist,
and BIST passed on it in 2,673 cycles. The clock check missed its aim:
core_clk skew 56.5 ps at SS (48.4 ps at FF) against about 30 ps, with the
SRAM clock pins latest at 374 to 412 ps; insertion 412 ps at SS; OCV on the
SRAMs' unshared clock path 14.8 to 16.6 ps.
