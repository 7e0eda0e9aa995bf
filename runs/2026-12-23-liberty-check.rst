Liberty model against the routed block
======================================

``make view-check`` compares the Liberty views at SS and FF with the flat
routed block. It was first run on the development layout of commit 055501f
(revised SRAM clock feed, no ``iq_reissue_retry`` port), which found the
derate question below, and then on the final layout (flow of commit bd89029,
DEF sha256 3aa847ec), whose figures are given under Result.

Method
------

The first, middle and last bit of every port of each interface were timed
twice at each corner, with the constraints that the views are written from
(``func`` without port drivers), the source latency at 0, no clock
uncertainty, and every sampled port delay at 0 from the source edge of its
clock. The block side is the routed database with its extracted SPEF, the
model side is the Liberty cell in a wrapper with the same port names. Each
slack then reads as the figure that the model states: setup and hold of an
input, and the late and early clock-to-output delay of an output at 5 fF.
On the final layout the run covered 75 ports and 300 checks, and took
about 6 s.

First comparison
----------------

On the development layout, with no derate on the model side, the inputs matched within 0.4 ps, but
every output was optimistic by about 5% of its delay, on both edges:

::

   SS     pick      iq_pick_index[0]         out_max     712.1    679.2   -33.0  optimistic
   SS     pick      iq_pick_index[0]         out_min     613.9    645.7    31.9  optimistic
   SS     cancel    iq_cancel_vector[63]     out_max     681.3    649.0   -32.3  optimistic
   292 checks, 104 optimistic by more than 0.5 ps, 0 timed on one side only

The model's setup and hold arcs carry the block's 5% derates, and its
clock-to-output arcs carry none. A top that sets the usual cell-delay
derates applies them to the model's delay arcs and not to its check arcs,
so it gets the block's figures back. The check now keeps the cell and net
derates of the constraints on the model side, as a top would set them, and
drops only those of the SRAM cells.

Result
------

On the final layout, with the top's derates on the model, no check is
optimistic by more than 0.5 ps, and the target passes::

   300 checks, 0 optimistic by more than 0.5 ps, 0 timed on one side only

Differences are model minus block, in ps.

==========  ====================================  ======  ====================================  ======
interface   largest at SS                         diff    largest at FF                         diff
==========  ====================================  ======  ====================================  ======
wake        ``iq_wake_load[1]`` setup             +0.1    ``iq_wake_load[1]`` setup             +0.1
grant       ``iq_load_grant[1]`` early            -0.5    ``iq_load_grant[3]`` early            -0.3
payload     ``iq_payload_index[0]`` setup         +0.1    ``iq_payload_index[0]`` setup         +0.1
cancel      ``iq_cancel_vector[0]`` late          +0.5    ``iq_cancel_vector[127]`` late        +0.3
pick        ``iq_pick_index[0]`` late             +0.8    ``iq_pick_index[13]`` late            +0.5
reissue     ``iq_reissue_thread[1]`` early        -0.6    ``iq_reissue_payload[0]`` late        +0.4
retry       ``iq_reissue_retry[1]`` setup         0.0     ``iq_reissue_retry[1]`` setup         0.0
data cache  ``dc_fill_valid[0]`` setup            +0.5    ``dc_fill_valid[0]`` setup            +0.4
ring        ``ring_in_valid`` setup               +0.4    ``ring_in_valid`` setup               +0.2
scan        ``scan_out[0]`` early                 -0.5    ``scan_out[0]`` late                  +0.3
==========  ====================================  ======  ====================================  ======

The largest difference, +0.8 ps on the late clock-to-output of
``iq_pick_index[0]`` at SS, is on the safe side. The whole table is
``build/views/check/table.txt``.

=====================================  =======================  =======================
figure                                 development layout       final layout
=====================================  =======================  =======================
checks optimistic by more than 0.5 ps  0 of 292                 0 of 300
worst output difference, SS            +1.0 ps                  +0.8 ps
worst output difference, FF            +0.5 ps                  +0.5 ps
worst input difference, SS and FF      +0.4 ps                  +0.5 ps
=====================================  =======================  =======================

Without the top's derates on the model, the development layout had 104 of
292 checks optimistic, the worst output by -34.9 ps at SS and -18.5 ps at FF.

Not checked
-----------

The resets were not sampled, since each has its own bound in place of a
setup check. The model leaves out exceptions with ``-through`` or ``-to``
(a warning of the writer), which none of the sampled paths has. Scan shift was not compared,
because the views are written in mode ``func`` with ``scan_en`` at 0. TT
was not compared. The sample is three bits a port, not every port.
