Liberty model against the routed block
======================================

``make view-check`` compared the Liberty views at SS and FF with the flat
routed block on the development layout, the one that the flow of commit
055501f routed (revised SRAM clock feed, the layout of the sign-off record
of that feed). It has no ``iq_reissue_retry`` port, so the retry interface
was not compared. The check must be run again on the final layout.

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
The run covered 73 ports and 292 checks, and took about 6 s.

First comparison
----------------

With no derate on the model side, the inputs matched within 0.4 ps, but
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

With the top's derates on the model, no check is optimistic by more than
0.5 ps, and the target passes. Differences are model minus block, in ps.

==========  ====================================  ======  ====================================  ======
interface   largest at SS                         diff    largest at FF                         diff
==========  ====================================  ======  ====================================  ======
wake        ``iq_wake_load[1]`` setup             +0.1    ``iq_wake_index[0]`` setup            +0.1
grant       ``iq_load_grant[0]`` early            -0.5    ``iq_load_grant[3]`` early            -0.3
payload     ``iq_payload_valid[3]`` setup         0.0     ``iq_payload_index[0]`` setup         +0.1
cancel      ``iq_cancel_vector[0]`` late          +0.9    ``iq_cancel_vector[127]`` late        +0.2
pick        ``iq_pick_index[0]`` late             +1.0    ``iq_pick_valid[3]`` late             +0.5
reissue     ``iq_reissue_thread[1]`` late         +0.5    ``iq_reissue_payload[255]`` late      +0.2
data cache  ``dc_fill_valid[1]`` setup            +0.4    ``dc_fill_valid[1]`` setup            +0.1
ring        ``ring_out_valid`` early              -0.2    ``ring_out_valid`` early              -0.1
scan        ``scan_out[0]`` early                 -0.3    ``scan_out[0]`` early                 -0.2
retry       no port on this layout                n/a     no port on this layout                n/a
==========  ====================================  ======  ====================================  ======

The largest difference, +1.0 ps on the late clock-to-output of
``iq_pick_index[0]`` at SS, is on the safe side. The whole table is
``build/views/check/table.txt``.

=====================================  =======================  =======================
figure                                 model without derates    model with top derates
=====================================  =======================  =======================
checks optimistic by more than 0.5 ps  104 of 292               0 of 292
worst output difference, SS            -34.9 ps                 +1.0 ps
worst output difference, FF            -18.5 ps                 +0.5 ps
worst input difference, SS and FF      +0.4 ps                  +0.4 ps
=====================================  =======================  =======================

Not checked
-----------

The resets were not sampled, since each has its own bound in place of a
setup check. The model leaves out exceptions with ``-through`` or ``-to``
(a warning of the writer), which none of the sampled paths has. Scan shift was not compared,
because the views are written in mode ``func`` with ``scan_en`` at 0. TT
was not compared. The sample is three bits a port, not every port.
