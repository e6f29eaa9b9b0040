Daman-ACL interface
===================

Daman-ACL (``daman_acl``) takes one 192-bit header vector per ``clk`` cycle,
translates its VLAN, classifies it against the ternary rules held in four
lookup partitions (``acl_lookup``) and applies the winning action. Every
header leaves exactly 12 cycles after it enters. There is no backpressure.
Tables and registers are written over APB on ``pclk``. This document gives
what is seen at the ports and registers, and is the reference for the
testbench and the reference model.

Notation: bit ranges are ``[msb:lsb]``; a cycle is one ``clk`` period
(888.89 ps in functional mode); ``WAYS`` is the number of ways per bucket
(10 in this build, 6 to 10 accepted).

Top-level ports
---------------

All header ports are timed against ``clk``, APB ports against ``pclk``.
Every output is driven by a register.

================  =====  =======  ==============================================
port              dir    width    function
================  =====  =======  ==============================================
``clk``           in     1        core clock, 1.125 GHz
``rst_n``         in     1        core reset, active low, asynchronous source
``pclk``          in     1        APB clock, 100 MHz, asynchronous to ``clk``
``presetn``       in     1        APB reset, active low, asynchronous source
``in_valid``      in     1        a header is present in this cycle
``in_hdr``        in     192      header vector
``out_valid``     out    1        a header is presented in this cycle
``out_hdr``       out    192      rewritten header vector
``apb_psel``      in     1        APB select
``apb_penable``   in     1        APB access phase
``apb_pwrite``    in     1        APB write
``apb_paddr``     in     12       APB byte address
``apb_pwdata``    in     32       APB write data
``apb_prdata``    out    32       APB read data, valid with ``apb_pready``
``apb_pready``    out    1        APB transfer done
``apb_pslverr``   out    1        APB error, valid with ``apb_pready``
``scan_en``       in     1        scan shift enable
``scan_mode``     in     1        scan test mode
``scan_in``       in     20       scan chain inputs
``scan_out``      out    20       scan chain outputs
================  =====  =======  ==============================================

``out_hdr`` holds its last value while ``out_valid`` is low, except at the
third edge after ``rst_n`` falls, where it may take a header that the reset
drops. ``scan_mode`` and ``scan_en`` must be low in functional operation. Scan
chains 0 to 3 belong to the top level (chain 0 is the ``pclk`` domain, chains
1 to 3 the ``clk`` domain). Chains ``4 + 4p`` to ``7 + 4p`` belong to
partition ``u_lookup<p>``. The chains are stitched in the layout, so in the
RTL ``scan_in`` is not read and ``scan_out`` is 0. A chain's length and
inversion are those of the layout (integration notes).

Header vector
-------------

The header vector is a parsed summary of the frame, written by the egress
buffer. Fields that this block does not use are carried unchanged.

===========  =====  ====================  =======================================
bits         width  field                 use
===========  =====  ====================  =======================================
[31:0]       32     ``ip_sa``             IPv4 source address, key
[63:32]      32     ``ip_da``             IPv4 destination address, key
[79:64]      16     ``l4_sport``          L4 source port, key and range checks
[95:80]      16     ``l4_dport``          L4 destination port, key and range checks
[103:96]     8      ``ip_proto``          IP protocol, key
[109:104]    6      ``dscp``              DSCP, rewritten by a DSCP remark
[111:110]    2      ``ecn``               carried
[123:112]    12     ``vid``               VLAN ID, VLAN table index, rewritten
[126:124]    3      ``pcp``               priority code point, rewritten
[127]        1      ``dei``               carried
[135:128]    8      ``egress_port``       rewritten by a redirect
[136]        1      ``drop``              set by a drop action, never cleared
[137]        1      ``redirected``        set by a redirect action, never cleared
[191:138]    54     ``meta``              carried
===========  =====  ====================  =======================================

Key
---

The key built at the top and sent to every partition:

===========  =====  =========================================
bits         width  source
===========  =====  =========================================
[31:0]       32     ``ip_sa``
[63:32]      32     ``ip_da``
[79:64]      16     ``l4_sport``
[95:80]      16     ``l4_dport``
[103:96]     8      ``ip_proto``
[111:104]    8      ``class_id`` of the VLAN entry
[127:112]    16     range checker results, checker n at bit 112 + n
===========  =====  =========================================

Range checker n is true when ``RANGE_LOW(n) <= port <= RANGE_HIGH(n)``, where
``port`` is ``l4_sport`` when ``RANGE_CTRL(n).FIELD`` is 0 and ``l4_dport``
when it is 1. A checker with LOW above HIGH never matches (its reset state).

Tables
------

VLAN table
~~~~~~~~~~

4,096 entries of 39 bits, indexed by ``vid`` (two 2048x39 macros, ``vid[11]``
selects the macro).

=========  =====  ==============================================
bits       width  field
=========  =====  ==============================================
[11:0]     12     ``new_vid``, written to the header's ``vid``
[14:12]    3      ``new_pcp``, written to the header's ``pcp``
[22:15]    8      ``class_id``, key bits [111:104]
[38:23]    16     reserved, written as staged, not used
=========  =====  ==============================================

Rule tables
~~~~~~~~~~~

Each partition holds a disjoint quarter of the rules: 64 buckets of ``WAYS``
ways. Way w of bucket b is one word at row b of way macro w:

=========  =====  ==============================================
bits       width  field
=========  =====  ==============================================
[127:0]    128    ``value``
[255:128]  128    ``mask``, 1 means that the key bit is compared
=========  =====  ==============================================

Row b of the priority macro holds the priority row of bucket b, 24 bits per
way, way w at bits ``[24w+23:24w]``; bits above ``24*WAYS`` are reserved:

===============  =====  =====================================
bits in the way  width  field
===============  =====  =====================================
[11:0]           12     ``priority``, larger wins
[22:12]          11     ``action`` index
[23]             1      ``valid``
===============  =====  =====================================

The bucket index of a key is ``{key[sel5], key[sel4], ..., key[sel0]}``, where
``sel0`` to ``sel5`` are the partition's BUCKET_SEL fields. Way w matches when
its valid bit is set and ``((key ^ value) & mask) == 0``. A partition returns
the matching way with the largest priority, and the lowest way number among
equal priorities. The top takes the best of the four partition results, the
lowest partition number among equal priorities. A mask of all zeros matches
every key.

Action table
~~~~~~~~~~~~

2,048 entries of 39 bits, indexed by the winning rule's action index, or by
DEFAULT_ACTION when no partition has a hit.

=========  =====  ==============================================
bits       width  field
=========  =====  ==============================================
[0]        1      ``drop``: set the header's ``drop`` bit
[1]        1      ``dscp_remark``: replace ``dscp``
[7:2]      6      ``dscp`` value
[8]        1      ``pcp_remark``: replace ``pcp``
[11:9]     3      ``pcp`` value
[12]       1      ``redirect``: replace ``egress_port``, set ``redirected``
[20:13]    8      ``port`` value
[38:21]    18     reserved, written as staged, not used
=========  =====  ==============================================

Header processing
-----------------

The CTRL.ENABLE value is sampled with each header as it enters and carried
with it, so that every header is either processed in full or passed unchanged.
A header that entered with ENABLE at 0 leaves bit for bit unchanged. A header
that entered with ENABLE at 1 leaves with, in this order:

1. ``vid`` and ``pcp`` from its VLAN entry;
2. ``pcp`` from the action entry if ``pcp_remark`` is set (it overrides the
   VLAN entry's PCP);
3. ``dscp`` from the action entry if ``dscp_remark`` is set;
4. ``drop`` set if the action's ``drop`` is set;
5. ``egress_port`` from the action entry and ``redirected`` set if
   ``redirect`` is set.

All other bits are unchanged. The VLAN lookup uses the header's incoming
``vid``. The key uses the incoming header fields.

Timing of a header: a header sampled on ``in_*`` at rising edge n is presented
on ``out_*`` after edge n + 11, and the next block samples it at edge n + 12
(latency 12 cycles). Headers leave in the order in which they came, one per
cycle at most, with the same gaps.

Registers
---------

Registers are 32 bits wide at word addresses (``apb_paddr[1:0]`` is ignored).
A field not listed reads 0 and ignores writes. All registers except STATUS are
in the ``clk`` domain and are reached through the clock crossing.

=============  ========  ======  ========================================================
address        name      access  fields (reset value)
=============  ========  ======  ========================================================
0x000          CTRL      RW      [0] ENABLE (0)
0x004          DEFAULT   RW      [10:0] DEFAULT_ACTION (0)
0x008          STATUS    RW      [0] CORE_RESET_SEEN (0), sticky, write 1 to clear;
                                 [1] CORE_IN_RESET, read only. Served in the ``pclk`` domain.
0x00C          COMMIT    WO      [11:0] ROW, [15:12] MACRO, [17:16] PARTITION, [19:18] TABLE
0x010          INFO      RO      [3:0] WAYS (10)
0x020 + 4i     STAGE(i)  WO      staging word i, i = 0 to 7, bits [32i+31:32i] of 256 (0)
0x040 + 8p     BSEL_LO   WO      partition p: [6:0] SEL0, [14:8] SEL1, [22:16] SEL2,
                                 [30:24] SEL3 (reset: 0, 1, 2, 3)
0x044 + 8p     BSEL_HI   WO      partition p: [6:0] SEL4, [14:8] SEL5 (reset: 4, 5)
0x100 + 8n     RANGE(n)  RW      checker n = 0 to 15: [15:0] LOW (0xFFFF), [31:16] HIGH (0)
0x104 + 8n     RCTRL(n)  RW      checker n: [0] FIELD (0 = ``l4_sport``, 1 = ``l4_dport``)
=============  ========  ======  ========================================================

Registers marked WO read as 0 without error. The staging words and bucket
selects are kept in the partitions, which have no read path. CORE_RESET_SEEN
is set, and reads 1, in every ``pclk`` cycle in which the core reset is seen
in the ``pclk`` domain, and CORE_IN_RESET reads 1 in those cycles. A write of
1 to bit 0 clears CORE_RESET_SEEN at the edge that takes the write, unless the
core reset is seen at that edge; writes to bit 1 and to bits [31:2] are
ignored. An access to any other address, a write to INFO, or a COMMIT with
TABLE 3, or with TABLE 0 and a MACRO that is neither below WAYS nor 15, ends
with PSLVERR and has no effect.

COMMIT fields:

=========  ==============================================================
TABLE      target
=========  ==============================================================
0          rule table of partition PARTITION: MACRO 0 to WAYS-1 is that
           way macro, MACRO 15 the priority macro; row ROW[5:0]
1          VLAN table, entry ROW[11:0]
2          action table, entry ROW[10:0]
=========  ==============================================================

Row bits above the table's width are ignored. A rule-table commit writes all
256 staged bits. A VLAN or action commit writes staging bits [38:0].

Table writes
------------

Software writes the staging words, then COMMIT. The COMMIT access arms one
table write and does not complete until the table has been written. The write
slot is the first cycle with ``in_valid`` low sampled from the fifth ``clk``
edge after the ``pclk`` edge that takes the COMMIT (the sixth if the
synchronizer resolves late), and travels down the pipeline in the place of a
header. The VLAN macros are written when the slot is at rank 2, the partition
macros at rank 7 and the action macro at rank 11. A header that entered before
the slot sees the old entry, and a header that entered after it sees the new
one. The COMMIT access completes once the slot has left the pipeline, at most
64 + 12 cycles after it was armed when the upstream scheduler keeps its one
idle cycle in 64. The APB bus is held in the COMMIT access until then, so no
staging word can change under a write.

A rule is installed by writing its value and mask, then its priority row with
the valid bit set. A rule in an occupied way is replaced by removing it first.
A rule is removed by writing its priority row with the valid bit clear. A
priority row is written whole, so the other ways of the bucket must be written
again with their current contents. Tables have no hardware clear and no
read-back: software initialises every entry that can be reached, because the
macros power up with unknown contents.

A register write takes effect when its APB access completes. ENABLE is
sampled per header at entry, as above. DEFAULT_ACTION is used when the header
is at rank 11, the range checkers at rank 2 and the bucket selects at rank 6.
A header that enters after the access has completed sees the new value at
every rank. A header already in the pipeline when DEFAULT_ACTION, a range
checker or a bucket select changes may see either value, so software changes
these only while no traffic depends on them.

APB transfers
-------------

The slave follows APB with wait states. It takes an access in the setup phase:
at the first ``pclk`` edge at which ``apb_psel`` is high and the slave is
idle, it registers ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` and passes
the access to the ``clk`` domain by a toggle through a two-flop synchronizer.
The register block performs it and answers by a second toggle. ``apb_pready``
rises in the access phase once the answer is back, together with
``apb_prdata`` and ``apb_pslverr``, and falls at the edge at which
``apb_psel``, ``apb_penable`` and ``apb_pready`` are all high. The next access
can be taken at the following edge. A register access other than STATUS lasts
5 ``pclk`` cycles, setup phase included, and a COMMIT at least 6. STATUS is
answered in the ``pclk`` domain without a wait state, so ``apb_pready`` is
high in the first access-phase cycle, and a STATUS access never ends with
PSLVERR. One access is in flight at a time.

``apb_prdata`` changes only when a read completes without error (with
STATUS or with the register's value), and otherwise holds its previous
value, which is 0 after the APB reset. ``apb_pready`` and ``apb_pslverr``
are 0 after the APB reset.

Resets
------

Both resets are asserted and released asynchronously at the pins and are
synchronized by two plain flip-flops in their own domain, so every register is
reset on a clock edge. Both clocks must run during reset. Each synchronized
reset is also synchronized into the other domain. Until ``rst_n`` has first
been applied, the ``clk``-domain registers hold undefined values. The minimum
reset pulse is 4 ``pclk`` cycles (40 ns, 45 ``clk`` cycles) for either reset.

``rst_n`` alone:

- clears the pipeline, CTRL, DEFAULT_ACTION, the range checkers, the bucket
  selects, the staging words, an armed COMMIT and the core half of both
  toggles. Table contents are kept.
- Headers in flight when ``rst_n`` falls may be lost. Every header that
  leaves is complete and correct, and ``out_valid`` is low from the third
  edge after ``rst_n`` falls until the first header sent after reset leaves.
- ``in_valid`` is ignored during reset. It must be low at the first three
  rising edges of ``clk`` after ``rst_n`` rises; a header is accepted from the
  fourth.
- The ``pclk`` domain sees the core reset from at most 3 ``clk`` cycles plus 3
  ``pclk`` edges after ``rst_n`` falls until at most as long after it rises.
  In the ``pclk`` domain, CORE_RESET_SEEN is set and CORE_IN_RESET reads 1
  while the core reset is seen there. Every APB access other than to STATUS
  ends in its first access-phase cycle with PSLVERR and no effect, and so does
  an access (a COMMIT included) that the core reset cuts off. The ``pclk``
  half of both toggles and the holding registers are cleared.
- A COMMIT cut off by the core reset may or may not have written its table
  entry, because its slot may already have passed the macro. The entry then
  holds either its old or its new value, and software writes it again.

``presetn`` alone:

- clears the APB slave, the holding registers, STATUS and both halves of both
  toggles, and does not change whether the core reset is seen in the ``pclk``
  domain: CORE_RESET_SEEN is set again after the APB reset if the core reset
  is still seen. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from
  the third ``pclk`` edge after ``presetn`` falls; an access that the master
  holds across the reset is served after it.
- In the ``clk`` domain, a COMMIT that is armed without a slot is cancelled,
  and a slot already issued completes its write without a response. No other
  core state changes, and headers are not disturbed.
- The first access after the APB reset starts in the first ``pclk`` cycle
  after its release as seen in the ``pclk`` domain (the third edge after
  ``presetn`` rises), and is performed exactly once.
- An access that the core had already performed when the APB reset came, and
  that the master holds across the reset, is performed again after it. A
  register write or a COMMIT then writes the same value twice.

Both together: the effects of both. Reset order is free.

Meeting requests
----------------

================================================  =============================================
requests that meet                                outcome
================================================  =============================================
header and write slot on one table entry          the slot is ordered in the header stream:
                                                  headers ahead see the old entry, behind the new
header and write slot in one cycle                not possible: the slot takes a cycle with
                                                  ``in_valid`` low
COMMIT armed and ``in_valid`` high for long       the COMMIT waits; upstream guarantees one idle
                                                  cycle in 64
two COMMITs to one table entry                    written in APB order: the second is taken only
                                                  after the first has completed
CTRL.ENABLE write and headers in flight           per-header: each header sees the value at entry
DEFAULT, RANGE, RCTRL or BSEL write and headers   headers entering after the access completed see
in flight                                         the new value; headers in flight see either
staging word write and a COMMIT                   not possible: the bus is held in the COMMIT
two APB accesses, two register writes             not possible: one access at a time
core reset and an APB access                      the access ends with PSLVERR, no effect
STATUS clear and core reset at one ``pclk`` edge  CORE_RESET_SEEN stays 1
APB reset and a pending COMMIT                    cancelled if not yet issued, else written
                                                  without response
core reset and APB reset together                 the effects of both; the order is free
equal priorities, two ways of one partition       lowest way wins
equal priorities, two partitions                  lowest partition wins
================================================  =============================================

Partition ports (``acl_lookup``)
--------------------------------

All signal pins are on the spine-facing edge. Inputs are sampled at the
partition's pins (rank 5) and ``hit_*`` is driven by registers (rank 9), so a
key sampled at edge n gives its hit after edge n + 4.

===============  =====  =======  ============================================
port             dir    width    function
===============  =====  =======  ============================================
``clk``          in     1        core clock
``rst_n``        in     1        synchronous reset, active low, from the top,
                                 registered at the pin before use
``key_valid``    in     1        a lookup in this cycle
``key_write``    in     1        the write slot is for this partition
``key_data``     in     128      key; in a write slot [5:0] row, [11:8] macro,
                                 other bits don't care
``cfg_valid``    in     1        a configuration word in this cycle
``cfg_addr``     in     4        0 to 7 staging word, 8 BSEL_LO, 9 BSEL_HI
``cfg_wdata``    in     32       configuration data, fields as in BSEL_LO/HI
``hit_found``    out    1        a way matched
``hit_prio``     out    12       priority of the best way, 0 without a hit
``hit_action``   out    11       action of the best way, 0 without a hit
``scan_en``      in     1        scan shift enable
``scan_mode``    in     1        scan test mode, not read inside the partition
``scan_in``      in     4        scan chain inputs
``scan_out``     out    4        scan chain outputs, 0 in the RTL
===============  =====  =======  ============================================

The top raises ``cfg_valid`` on all four partitions for a staging word and on
the addressed partition alone for BSEL_LO and BSEL_HI. ``key_write`` is raised
on the target partition alone, with ``key_valid`` low. Outside a lookup,
``hit_found``, ``hit_prio`` and ``hit_action`` are 0.

Edge n below is the rising edge of ``clk`` that samples an input:

- A key with ``key_valid`` at edge n gives its hit after edge n + 4.
- A configuration word with ``cfg_valid`` at edge n is in its staging word
  or bucket select after edge n + 1. ``cfg_addr`` 10 to 15 has no effect.
- A write slot with ``key_write`` at edge n writes the staging words as
  they stand after edge n + 1, so it takes every configuration word sampled
  at edge n or before and none sampled later. A slot whose macro number
  (``key_data[11:8]``) is neither below WAYS nor 15 writes nothing.
- A key at edge n is indexed with the bucket selects as they stand after
  edge n: a BSEL word at the same edge is not yet used.
- A key at an edge after a write slot reads the new entry, and a key at an
  earlier edge the old one.

``rst_n`` is registered at the pin, and every other register is cleared at
the edge after it has been sampled low, so one cycle low is enough. With f
the first edge at which ``rst_n`` is sampled low:

- keys sampled before edge f - 3 give their hits as usual, and keys sampled
  from edge f - 3 on give none;
- ``hit_*`` is 0 from edge f + 1 until the first key after reset gives its
  hit;
- the hit registers, the pipeline valid bits, the staging words (0) and the
  bucket selects (0 to 5) are cleared, and the tables are kept;
- inputs sampled from edge f on are ignored up to and including the first
  edge at which ``rst_n`` is sampled high, and are accepted from the second.

In the chip, the partitions' ``rst_n`` is the top's registered copy of its
synchronized core reset, so it falls and rises one cycle after the core
reset.

================================================  =============================================
requests that meet at the partition pins          outcome
================================================  =============================================
``key_valid`` and ``key_write`` at one edge       not allowed, and the top never does it: the
                                                  write is performed and that key's hit is
                                                  undefined
configuration word and write slot                 a word at the slot's edge or before is written,
                                                  a later one is not
BSEL word and key at one edge                     the key uses the old select
write slot and key in one bucket                  ordered by edge: later keys see the new entry
================================================  =============================================
