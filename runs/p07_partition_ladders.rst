p07 and p08: M3 rail ladders for the partition's IR drop
========================================================

The drop of p04b sits at the macro clock buffers at the compare channel's
row ends and at the trunk buffer in its middle (run p06). Instead of more
M5 straps, short M3 "ladders" join the M2 rails of neighbouring rows there,
so that each rail shares a buffer's current with the rows around it
(flow/acl_lookup/rail_ladders.tcl, sourced before global routing). Every
run below starts from p07's clock tree, which has p04b's flow inputs.

==========  ================================================  ==============  ===============
run         ladders                                            global route    outcome
==========  ================================================  ==============  ===============
p07         0.054 um pairs in the macro halos, M2 rails        21 iterations,  stopped before
            carried out to them; a pair over each trunk        -282.3 ps,      detailed route
            buffer                                             slews to 1 ns
p08a        none (p04b's flow again)                           15 iterations,  reproduces p04b
                                                               +16.5 ps        (+16.6 ps)
p08b        halo pairs only                                    19 iterations,  stopped
                                                               -35.7 ps after
                                                               timing repair
p08c        0.036 um pairs on the first and third M3 track     27 iterations,  routed, 0
            over the end caps of each row end that faces a     -19.6 ps        violations
            macro; a pair beside (not over) each trunk buffer
==========  ================================================  ==============  ===============

In p07 the macro clock of way 4 arrived 367 ps into the cycle against
184 ps at its compare registers, and the nets from the port strip across
the east way column into the channel, carried on M2 for much of their
length, read slews of 0.9 to 1.0 ns: the halo pairs and the M2 rails in
the halo took the tracks by which those nets and the macro pins leave the
channel. p08a, run beside it without ladders, gave p04b's figures again,
so the loss is the ladders', not the flow's.

p08c keeps the ladders inside the rows: each stripe stands on the end
cap (TAPCELL, 0.108 um wide), which has no signal pin, and joins each rail
by one V2 cut. Its end cap ladders stand at x = 34.308/34.380 and
47.268/47.340 um in the channel, 82.692/82.764 um beside the third column's
ends and 115.956/116.028 um at the port strip. Analysed on p04b's routed
database, the same stripes and a pair beside trunk_0 read a worst drop of
2.57 mV on VDD (0.367%) and 2.25 mV on VSS (0.321%), against 4.07 and
3.61 mV without them.

p08c's flow reports, slow corner::

   global route   setup -19.6 ps (p04b +16.6 ps)
   routed         detailed route 0 violations; setup +21.5 ps; 3 slews over
                  320 ps (wire8468/A 395.3 ps, hold8677/A 394.6 ps,
                  place5355/A 367.6 ps; p04b 9)

``signoff run signoff/acl_lookup.toml --only power,ir -D variant=p08c``
(its own output folder)::

   PASS  power  3 of 3 items passed (81.9 mW)
   drop/VSS  0.31986 % (at most 0.4), 2.24 mV at clkbuf_1_0__f_clk_regs
   drop/VDD  0.33729 % (at most 0.4), 2.36 mV at clkbuf_0_clk
   FAIL  pending/drop/*: nothing fails under the pending row

The drop is met; the run fails only because the pending row for the drop
still stands, which it must while the signed layout is p04b's. The worst
points are now register tree buffers at the port strip, not the macro clock
buffers.

Threshold voltage swap on p04b (not kept)
-----------------------------------------

For the nine slews, the drivers of p04b's routed database were swapped in
place to a faster threshold voltage of the same footprint (no cell moved,
no wire changed), with hold kept at every corner:

==================  ==================  =============  =============
driver              swap                slew before    slew after
==================  ==================  =============  =============
hold8791            BUFx2 R to SL       472.9 ps       399.8 ps
hold6511            BUFx2 R to SL       426.0 ps       351.8 ps
_07506_             INVx6 R to SL       376.7 ps       354.1 ps
place4819           BUFx5 L to SL       354.3 ps       345.5 ps
==================  ==================  =============  =============

The wires dominate these slews, so no pin came under the limit; the script
was not kept.

Not run on p08c yet: its timing views, the rest of the partition's
sign-off and the top's sign-off on it. The partition signed off stays p04b's layout
(runs p04b, p05), whose flow had no ladders.
