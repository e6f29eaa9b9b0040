t16: derived branch targets, and the top's own dependence on the run
=====================================================================

The top ran from synthesis to its clock tree stage at 4 threads (run t1 at
commit 011c2c9, all 15 CPUs, path /work/t1), on an abstract of a partition
taken after its clock tree (the partition of run d01's e1). The partition's
insertion was measured on that database with placement estimates::

   corner  rank5_ps  rank9_ps
   SS      169.8     171.8
   FF      116.3     118.0

Branch targets
--------------

The tree stage timed each copy's pin from the top's key and hit registers
of that copy (``reports/.../clock_branches.tsv``, placement estimates, skews
capture less launch)::

   branch     target SS  pin SS  pin FF  delay buffers  pin buffer  key / hit SS  key / hit FF
   u_lookup0  323.3      325.5   186.6   8              BUFx24      17.1 / 12.7   6.9 / 15.7
   u_lookup1  321.4      323.6   185.0   8              BUFx24      15.3 / 10.9   5.4 / 13.9
   u_lookup2  323.2      321.7   196.1   0              BUFx8       13.3 / 16.3   16.4 / 6.0
   u_lookup3  321.4      320.4   195.1   0              BUFx8       12.0 / 14.0   15.5 / 3.6

The worst of the sixteen skews is 17.1 ps against 44.4 ps. Each copy's key
and hit skews at one corner add up to a fixed figure (29.8 ps at SS and
22.6 ps at FF for u_lookup0), set by how much later the top's hit registers
are clocked than its key registers, so about half of it is the least that a
copy can have. Two delay buffers went in ahead of the register tree, and the
tree stage's repair ended at setup +8.8 ps and hold +14.4 ps. These skews
rest on placement estimates; the routed figures come from flat timing of
the next full build.

The top depends on the run too
------------------------------

A second run (t2) at the same commit, on 6 CPUs and at a path 13 characters
longer, gave the same netlist, floorplan and global placement, but its
fence group (``regions.tcl``) listed its 272 registers in another order,
and the detailed placement then put 7,954 of 25,175 cells elsewhere::

   stage                  t1 against t2
   3_1 .. 3_4             equal but for the group's member order
   3_5_place_dp           7,954 cells placed elsewhere

``regions.tcl`` sorted the registers' object handles, which sort by memory
address, and ``scan_swap.tcl`` did the same with the tie nets it removes.
Both now sort by name.

Header inputs
-------------

On t1's tree, ``in_hdr[111]`` reaches ``header_rank[111]`` 171 um north of
its pin through two hold buffers and one wire buffer (BUFx2_R, BUFx12f_R,
BUFx2_R). With the specification's constraints at SS the path has +82.5 ps
of setup slack, and at FF under the flow's constraints +41.0 ps of hold.
The input delay counts from the reference register's clock, taken late at
SS (614.9 ps with the 5% derate), while the header register's is taken
early (499.3 ps). Of the 115.6 ps between them about half is the two
derates on some 550 ps of insertion, since no reconvergence credit is given
between the reference pin and the register, and the rest is the header
register sitting early in the tree. At FF the derates cost the hold side
about 30 ps, the flow adds 30 ps at the header inputs and 20 ps of repair
margin, so each header register needs some 90 ps of path at FF.

Hold buffers on t1's tree, by what they join (``scripts/hold_census.tcl``)::

    4316  register -> logic and a scan input
    1821  register -> scan input
     693  logic -> register D
     421  in_hdr -> register D
     211  register -> logic
      54  APB, scan and valid inputs -> logic or registers

Most hold buffers sit on scan links, whose hold slack before repair is a
register's clock-to-output less the skew between neighbours, close to the
repair margin, so their count moves with small changes of the tree.
