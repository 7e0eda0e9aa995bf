First synthesis
===============

The first synthesis of the complete RTL was run with ``make synth`` at the
planned size (``SLOTS`` = 16), against the slow corner libraries of all three
thresholds and the constraints of mode ``func``. Registers keep their RTL
names and polarity. Each netlist below was proved equal to its RTL with
``make equivalence`` in under 20 s. The trial sizes were built with
``make synth SLOTS=12`` and ``SLOTS=20``. Lines from the synthesis log are kept
in ``tools/logs/synthesis.txt``.

Results
-------

Cell area excludes the twelve SRAMs (4,128 um2 by their Liberty area, 4,294
um2 by their LEF outlines). Slack is synthesis's own estimate of the layout,
with ideal clocks and estimated wires.

======  ======  =====  ======  ======  ==========  =====  ==========
RTL     effort  SLOTS  cells   flops   cell area   SLVT   est. slack
======  ======  =====  ======  ======  ==========  =====  ==========
first   medium  16     95,512  10,805  12,518 um2  10.3%  -573 ps
second  medium  12     88,587  10,425  11,587 um2   9.5%   -65 ps
second  medium  16     95,865  11,029  12,491 um2   8.5%   -48 ps
second  high    12     83,791  10,425  11,383 um2   7.2%    +1 ps
second  high    16     90,078  11,029  12,240 um2   6.7%    +6 ps
second  high    20     96,953  11,649  13,162 um2   6.5%    +1 ps
======  ======  =====  ======  ======  ==========  =====  ==========

The second RTL differs from the first in the cancel picker's selection logic.

A build takes 13 s at medium effort and 47 to 51 s at high effort on four
threads. Cell counts exclude the macros.

The latest path of the first run went from the matrix's age and pickable
registers to the cancel picker's pick mask, and missed the period by 573 ps. After the
picker's selection was rewritten the same path missed by 48 ps, and high
effort closed it by the estimate while taking 6% fewer cells and 2% less
area. High effort is therefore the setting of ``make synth``.

Size
----

At ``SLOTS`` = 16 the units of the second RTL take these cells:

===================================================  ======
unit                                                 cells
===================================================  ======
matrix                                               51,049
cancel picker                                        24,363
list manager, with its four banks and two walkers    16,565
reissue path                                          2,391
slot tracker                                          1,967
memory BIST                                             834
ring node and its core side                             365
top level                                               814
===================================================  ======

These counts come from a build with the units kept apart at medium effort, so
they add up to 98,317 rather than the flat figure.

The planned size of about 50,000 placed instances cannot be reached within
the accepted range of ``SLOTS``. The smallest size, 12, still gives 83,800
cells before the layout adds buffers, taps and the clock tree, and the matrix
alone is 51,000 cells at 16. The cell area is also more than twice the plan's
5,500 um2, so the outline at 48% grows to about 35,000 um2 instead of 20,600
um2. Both figures need a decision on the architecture before the outline is
frozen.

Not checked
-----------

Hold is not timed by synthesis, and the slack figures rest on its estimate of
wires and clock tree. The RTL was still changing during these runs, so each
netlist was proved against a copy of the RTL taken when it was built.
