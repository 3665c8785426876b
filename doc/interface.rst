======================
Brachium-FTU Interface
======================

``ftu_top`` takes elements and list descriptors from the DMA engine and sends
indices and list entries to the lookup engine, on four valid/ready streams
clocked by ``clk``. Its tables are loaded over an AXI4-Lite port on
``axi_clk``. A 530-bit bus from a neighbouring unit passes through it, and test
ports drive the scan chains. The function behind the ports is described in
*Brachium-FTU Specification*.


Top Ports
=========

Every output comes straight from a flop, apart from ``scan_out`` and the upper
halves of the ``lkp_data`` slots, which are tied to 0. ``TOP_SCAN_CHAINS`` is a
constant of the package ``ftu_pkg`` and is 88.

=======================  =====  ===================  =========  ==============================================
Port                     Dir    Width                Clock      Description
=======================  =====  ===================  =========  ==============================================
``clk``                  in     1                                core clock, 740.7 ps
``rst_n``                in     1                    clk        core reset, active low
``axi_phase``            in     1                    clk        high in the ``clk`` cycle that ends on an
                                                                ``axi_clk`` rising edge
``dma_data``             in     512                  clk        slot i in bits [64i+63:64i]
``dma_count``            in     4                    clk        valid slots, 0 to 8, filled from slot 0,
                                                                and 9 to 15 count as 8
``dma_valid``            in     1                    clk
``dma_ready``            out    1                    clk
``dma_len_length``       in     16                   clk        list length, 0 to 65535
``dma_len_feature``      in     6                    clk        feature of the list
``dma_len_last``         in     1                    clk        the list ends its batch
``dma_len_valid``        in     1                    clk
``dma_len_ready``        out    1                    clk
``lkp_data``             out    512                  clk        slot j in bits [64j+63:64j], index in the low
                                                                32 bits, 0 from slot ``lkp_count`` upward
``lkp_count``            out    4                    clk        indices in the beat, 1 to 8
``lkp_valid``            out    1                    clk
``lkp_ready``            in     1                    clk
``lkp_len_length``       out    16                   clk        truncated length (kept elements)
``lkp_len_offset``       out    32                   clk        position of the list's first kept index among
                                                                the kept indices of its batch
``lkp_len_feature``      out    6                    clk        feature of the list
``lkp_len_last``         out    1                    clk        the list ends its batch
``lkp_len_valid``        out    1                    clk
``lkp_len_ready``        in     1                    clk
``pool_in``              in     530                  clk        pass-through input
``pool_out``             out    530                  clk        ``pool_in`` two cycles later
``s_axi_aresetn``        in     1                    axi_clk    AXI4-Lite reset, active low
``s_axi_awaddr``         in     16                   axi_clk    write address, in bytes
``s_axi_awvalid``        in     1                    axi_clk
``s_axi_awready``        out    1                    axi_clk
``s_axi_wdata``          in     32                   axi_clk
``s_axi_wstrb``          in     4                    axi_clk    byte strobes
``s_axi_wvalid``         in     1                    axi_clk
``s_axi_wready``         out    1                    axi_clk
``s_axi_bresp``          out    2                    axi_clk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``         out    1                    axi_clk
``s_axi_bready``         in     1                    axi_clk
``s_axi_araddr``         in     16                   axi_clk    read address, in bytes
``s_axi_arvalid``        in     1                    axi_clk
``s_axi_arready``        out    1                    axi_clk
``s_axi_rdata``          out    32                   axi_clk
``s_axi_rresp``          out    2                    axi_clk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``         out    1                    axi_clk
``s_axi_rready``         in     1                    axi_clk
``test_clk``             in     1                               test clock, 1000 ps
``test_mode``            in     1                               selects the test clocks
``scan_en``              in     1                               selects shift
``scan_in``              in     ``TOP_SCAN_CHAINS``  test       chain inputs
``scan_out``             out    ``TOP_SCAN_CHAINS``  test       chain outputs, 0 until the chains are
                                                                stitched
=======================  =====  ===================  =========  ==============================================

The AXI4-Lite port has no PROT signals. Test ports are timed against the shift
and capture clocks.


Scan Ports
==========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The ports of slice k
connect straight to its own ``scan_in`` and ``scan_out`` ports, and the top's
own chains follow them, group by group. Each chain shifts on the pulse of its
phase, so its ``scan_in`` bit is sampled and its ``scan_out`` bit changes at
that pulse's rising edge.

==============  ================  =====  ======
Ports           Chains of         Phase  Chains
==============  ================  =====  ======
0 to 11         ``u_slice0``      0      12
12 to 23        ``u_slice1``      1      12
24 to 35        ``u_slice2``      2      12
36 to 47        ``u_slice3``      3      12
48 to 61        top group 0       0      14
62 to 70        top group 1       1      9
71 to 77        top group 2       2      7
78 to 87        top group 3       3      10
==============  ================  =====  ======

The chain definitions of the hand-off list the flops of each chain in order.


Slice Ports
===========

``ftu_slice`` has the parameter ``LANES`` (L below), which the top sets to
``LANES_PER_SLICE``. Lane l of a slice uses bits [64l+63:64l] of ``in_data``,
[32l+31:32l] of ``out_index``, [6l+5:6l] of ``in_feature``, [16l+15:16l] of
``in_position`` and bit l of the one-bit-per-lane ports. ``SLICE_SCAN_CHAINS``
(C below) is a constant of ``ftu_pkg``. All ports are on the slice's ``clk``.

=================  =====  ======  ==========================================================
Port               Dir    Width   Description
=================  =====  ======  ==========================================================
``clk``            in     1       slice clock, driven by the top's clock mux in every mode
``rst_n``          in     1       core reset, active low, registered once in the slice
``in_valid``       in     L       element valid, registered at the slice edge (L0)
``in_data``        in     64L     FP32 value in the low 32 bits, or the 64-bit ID
``in_feature``     in     6L      feature
``in_position``    in     16L     position in the list, from 0
``out_valid``      out    L       ``in_valid`` 12 cycles earlier
``out_keep``       out    L       element kept (``position < max_length`` and
                                  ``table_size != 0``)
``out_index``      out    32L     bucket or hashed index
``tbl_write``      in     1       one-cycle table write strobe, registered in the slice
``tbl_table``      in     2       0 configuration, 1 first-level separators,
                                  2 second-level groups, 3 none, registered
                                  with ``tbl_write``
``tbl_feature``    in     6       row feature, registered with ``tbl_write``
``tbl_group``      in     3       boundary group, table 2 only, registered
                                  with ``tbl_write``
``tbl_data``       in     256     row data, not registered in the slice
``test_mode``      in     1       test mode, holds the SRAMs idle
``scan_en``        in     1       shift
``scan_in``        in     C       chain inputs
``scan_out``       out    C       chain outputs, 0 until the chains are stitched
=================  =====  ======  ==========================================================

An element on the ``in_`` ports in cycle c appears on the ``out_`` ports in
cycle c+12. The slice never stalls. ``tbl_data`` must be stable from at least
one cycle before ``tbl_write`` rises until at least two cycles after it falls.
The slice writes in the cycle after ``tbl_write``, into the SRAMs of the table
that ``tbl_table`` selects, and the stage that reads that table must then be
empty. With ``tbl_write`` high in cycle t, ``in_valid`` must be 0 in every
lane in cycle t for table 0 (read at L0), in cycle t-4 for table 1 (L4) and in
cycle t-6 for table 2 (L6). Elements before that cycle see the old row, and
elements after it the new one.


Streams
=======

A transfer takes place at a rising edge of ``clk`` at which valid and ready are
both 1. A source that raises valid keeps it high, with its data unchanged,
until the transfer. The unit follows that rule on ``lkp_*`` and ``lkp_len_*``
except in a core reset, and requires it of the DMA engine. The unit's ready
outputs are registered and never depend on the same cycle's inputs, and they
may be high while no valid is.

DMA Streams
-----------

The data stream carries the elements of consecutive lists back to back. A beat
holds ``dma_count`` elements in slots 0 upward, a list can span beats, and a
beat with a count of 0 carries nothing. The length stream carries one
descriptor for every list, in the same order. A list of length n owns the next
n elements of the data stream, and a list of length 0 owns none. A batch ends
with the list whose descriptor has ``dma_len_last`` set.

The unit needs a list's descriptor before it can pass on the list's first
element. It holds two beats and up to 32 descriptors whose length entries
have not yet been made, of which up to 16 may be lists with elements that have
not yet started, and takes no further beat while one waits for a descriptor.
Outside a core reset, ``dma_len_ready`` is high in every cycle in which the
unit holds fewer than 32 such descriptors and fewer than 16 such lists. An
engine may drive the two streams independently. It may also hold a beat back
until the descriptors of its lists have been accepted, but it must then offer
the beat in every cycle in which ``dma_len_ready`` is low. It must not hold a
descriptor back until elements of its own list or of later lists have been
accepted. The latency limit counts
from the later of an element's transfer and the first cycle in which its
list's descriptor is offered (*Brachium-FTU Specification*, section Latency),
so a descriptor that the engine offers after its elements delays them.

Lookup Streams
--------------

The data stream carries the kept indices of every list in input order, packed
from slot 0, up to eight in a beat. A beat can hold the indices of several
lists and of several batches, and a list or a batch can span beats.
``lkp_count`` is 1 to 8, and the unit never sends a beat without indices. The
unit cuts a beat when it is full, or earlier when its oldest index must leave
to meet the latency limit, which depends on internal stamps. The count of each
beat is therefore free, and a checker compares the sequence of indices and the
latency of each index, not where the beats are cut. Each index is below its
feature's table size for a hashed feature, and at most 63 for a bucketized
one.

The length stream carries one entry for every input list, in input order, with
empty lists and lists whose elements were all dropped given length 0. The
length is ``min(input length, max_length)``, or 0 when the feature's table size
is 0. The offset is the sum, modulo 2^32, of the lengths of the earlier lists
of the same batch, and ``lkp_len_last`` marks the list that ends its batch.

The entries divide the data stream. Taken in order, each entry owns the next
``lkp_len_length`` indices of the data stream, and an entry of length 0 owns
none. The index in slot s of a beat is index N + s of the stream, where N is
the sum of ``lkp_count`` over the earlier beats, and it belongs to the entry
whose share holds that number. A batch is the run of entries up to and
including one with ``lkp_len_last`` set, and its indices are those that its
entries own. A batch whose entries all have length 0 has no index and appears
only on the length stream. For example, lists A (three kept elements, ending a
batch), B (empty, ending a batch), C (two, ending a batch) and D (twelve,
continuing) give these entries when the beats fill:

=====  ======  ======  ====  ========================================================
Entry  Length  Offset  Last  Indices owned
=====  ======  ======  ====  ========================================================
A      3       0       1     beat 0 slots 0 to 2
B      0       0       1     none
C      2       0       1     beat 0 slots 3 and 4
D      12      0       0     beat 0 slots 5 to 7, beat 1 slots 0 to 7, beat 2 slot 0
=====  ======  ======  ====  ========================================================

``lkp_ready`` and ``lkp_len_ready`` are independent, and the order in which an
entry and the indices that it owns are presented is free. The lookup engine
may make either ready wait on the other stream, in one of these ways:

- feature-first, where ``lkp_ready`` waits until the entries that own the
  indices of the offered beat have been taken
- data-first, where ``lkp_len_ready`` waits until every index that the offered
  entry owns has been taken.

The engine must not do both, because the first beat of a list would then wait
for the list's entry and the entry for that beat, and neither stream would move
again. Nor may it make ``lkp_ready`` wait for an entry that owns no index of
the offered beat. The entry of a later list is made only after that list has
started, which can need the output buffer's 256 beats for the lists before
it. A list fed slowly enough that every beat leaves with one index fills them
with 256 indices.


AXI4-Lite
=========

The port follows AXI4-Lite with 32-bit data and 16-bit byte addresses, on
``axi_clk``. Address bits [1:0] are ignored. Bits [15:14] select the region.

==============  =============================  ==============  ============  ============
addr[15:14]     Region                         addr[13:11]     addr[10:5]    addr[4:2]
==============  =============================  ==============  ============  ============
00              configuration table            must be 0       feature       word
01              first-level separator table    must be 0       feature       word
10              second-level boundary groups   group           feature       word
11              registers                      see below
==============  =============================  ==============  ============  ============

Tables are written one 32-bit word at a time into a 256-bit staging register.
Word w is row bits [32w+31:32w], and the bytes whose ``s_axi_wstrb`` bit is set
replace those of the staging word. A write of word 7 is first applied to the
staging word and then commits the staged row, whatever its strobes, to the
table, feature and group of its own address.
The staging words carry no address of their own, and the staging register
keeps its contents after a commit. The committing write's B response is sent
after the row is in effect in every lane, and for a configuration row also in
the length entries of every list that starts after the commit. Tables are
write-only.

The port takes one write at a time and one read at a time.
``s_axi_awready`` and ``s_axi_wready`` rise together, once both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, so AW and W are always
accepted in the same cycle. The next write is accepted only after the B
transfer of the previous one, which for a committing write means after the row
is in every lane, and only once the core has finished every commit, including
one whose request an AXI reset withdrew. Reads are served while a commit is
pending.

Table Rows
----------

Configuration row, one per feature:

==============  ==============  ====================================================
Bits            Field           Format
==============  ==============  ====================================================
[1:0]           op              0 BUCKET, 1 LOG_BUCKET, 2 and 3 HASH
[15:2]          reserved        ignored
[31:16]         scale           unsigned Q4.12
[63:32]         clamp_lo        FP32
[95:64]         clamp_hi        FP32
[159:96]        salt            64 bits
[191:160]       table_size      unsigned 32 bits
[207:192]       max_length      unsigned 16 bits
[255:208]       reserved        ignored
==============  ==============  ====================================================

A first-level separator row holds the FP32 separators S[0] to S[7] of its
feature in words 0 to 7. A second-level row holds boundary group g of its
feature, G[0] to G[7] in words 0 to 7. The way the two levels are searched,
and the layout of a well-formed table, are given in *Brachium-FTU
Specification*, section Bucket Search.

Registers
---------

=========  ==========  ======  ================  ===================================================
Address    Name        Access  Value at reset    Contents
=========  ==========  ======  ================  ===================================================
0xC000     ID          read    0x46545501        constant
0xC004     STATUS      read    follows state     bit 0 a commit is pending, bit 1 the core is in
                                                 reset, other bits 0
0xC008     COMMITS     read    0                 rows committed since the AXI reset, wrapping at
                                                 2^32
=========  ==========  ======  ================  ===================================================

Responses
---------

==========================================================  ===================  ==========================
Access                                                      Response             Effect
==========================================================  ===================  ==========================
write in region 00 or 01 with addr[13:11] at 0              OKAY                 staging word written,
                                                                                 word 7 commits
write in region 10                                          OKAY                 staging word written,
                                                                                 word 7 commits
write in region 00 or 01 with addr[13:11] not 0             SLVERR               none
write in region 11                                          SLVERR               none
read in regions 00, 01 and 10                               SLVERR, rdata 0      none
read of ID, STATUS or COMMITS                               OKAY                 none
read of any other address in region 11                      SLVERR, rdata 0      none
==========================================================  ===================  ==========================

Commits
-------

Every list sees either the old row or the new one, for all of its elements
and its length entry. A list counts as accepted with the beat that holds its
first element. An empty list has length 0 under either row.

============================================================  ==================
List accepted                                                 Row seen
============================================================  ==================
before the committing write is accepted                       old row
on or after the committing write, before its B transfer       old or new row
on or after the B transfer                                    new row
============================================================  ==================

A commit never lowers ``dma_ready``. While it waits, beats are accepted under
the usual rules, and the core takes it at the first list boundary after every
list in a beat accepted before the request reached the core has started. The
open list is completed with whatever beats it needs. The cycle in which the
commit is taken issues no element, and the row is written in every lane when
that empty slot passes the stage that reads it, so the commit costs at most
three cycles of input and keeps every element within the latency limit of 28
cycles (*Brachium-FTU Specification*, sections Latency and Tables and
Commits). The B response follows about 14 ``clk`` cycles after the commit is
taken. While the DMA engine leaves a list unfinished, the commit and its B
response wait for it. While the output buffer is full and ``lkp_ready`` is
low, the unit takes no beat of the open list, so the open list, and with it
the commit and its B response, waits for the lookup engine. The B response of a configuration row also waits until
every list that started before the commit has its length entry, so while the
length and offset queue is full and ``lkp_len_ready`` is low, it waits for the
lookup engine to take entries.


Concurrent Requests
===================

==================================================  ===============================================================
Requests                                            Outcome
==================================================  ===============================================================
AW and W in either order, or in one cycle           Both are accepted together once both are valid, so the outcome
                                                    is the same in every order.
write and read in the same cycle                    Served independently. A read of STATUS or COMMITS that meets a
                                                    committing write may return the value before or after it.
two writes to one staging word                      Applied one after the other, so the later write's strobed
                                                    bytes are kept.
two commits of one row                              The second is accepted only after the first's B transfer. The
                                                    row ends with the second. A list accepted on or after the
                                                    first B transfer and before the second committing write sees
                                                    the first.
commit against element traffic                      Split at a list boundary, as in Commits above.
entry of a list and its first index                 Free. The entry can be made before or after the index, after it
                                                    for example behind a run of empty lists, and the two lookup
                                                    streams are independent unless the engine makes one ready wait
                                                    on the other.
read of STATUS during a commit                      Bit 0 is 1 for a read accepted after the committing write and
                                                    before ``s_axi_bvalid`` rises, and 0 for one accepted after
                                                    the B transfer unless another commit is pending. From
                                                    ``s_axi_bvalid`` rising to the B transfer the order is free.
read of COMMITS during a commit                     A read accepted after the B transfer counts the row, and one
                                                    accepted before the committing write does not. In between the
                                                    order is free.
write to a table while the core is in reset         Accepted. A commit waits until the core reset has ended.
==================================================  ===============================================================


Resets
======

Both resets are synchronous to their clock at the pins and are registered once
there. The minimum lengths are given in *Brachium-FTU Specification*, section
Resets.

Core Reset
----------

Let E be the ``clk`` edge at which ``rst_n`` is first sampled low. From edge
E+1 until the reset ends, ``dma_ready``, ``dma_len_ready``, ``lkp_valid`` and
``lkp_len_valid`` are 0, and a beat or an entry that was offered and not taken
is withdrawn. Transfers at E and E+1 still complete at the ports, but
everything held in the core after E+1 is dropped, so no index and no entry of
an element or a descriptor accepted before the reset appears after it. A STATUS read
accepted at a ``clk`` edge from E-1 to R-2 returns bit 1 as 1, and one accepted
at any other edge returns 0. The tables and the pass-through are not
affected.

Let R be the first edge at which ``rst_n`` is sampled high. The ready outputs
follow their usual rules from edge R+1, where the core reset ends for the
rules of section Streams, so the first transfer can complete at R+2.
A valid offered from the cycle after R waits for ready and is then handled
normally.

After a core reset the DMA engine must begin both streams afresh. The first
element accepted after the reset belongs to the list of the first descriptor
accepted after it, and that list begins a batch, so its entry has offset 0.

AXI4-Lite Reset
---------------

Let A be the ``axi_clk`` edge at which ``s_axi_aresetn`` is first sampled
low. From edge A until the reset ends, ``s_axi_bvalid`` and ``s_axi_rvalid``
are 0, as AXI requires of a slave in reset. From edge A+1, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are 0 as well. A B or R response that
is offered before edge A still completes at A if its ready is high there, but
no response is sent after A for a request accepted before the reset. A
request accepted at edge A or A+1 has no effect and gets no response. The
staging register is cleared and COMMITS returns to 0. The core keeps running.

Let R be the first ``axi_clk`` edge at which ``s_axi_aresetn`` is sampled
high. The readies follow their usual rules from edge R+1, so the first
transfer can complete at R+2.

Reset During a Commit
---------------------

The core takes a commit at a list boundary and copies the staged row on that
edge. The SRAMs of every lane and, for a configuration row, the top's copy of
the limits are written on one edge, so whatever the reset, a row is never left
partly written, and every lane holds the same row.

==============================  ===================================================================
Reset                           Outcome
==============================  ===================================================================
core reset alone                The commit stays pending and is carried out after the core reset
                                ends, even if the row had been written before the reset, in which
                                case it is written again with the same data. It gets one B response
                                and one COMMITS count.
AXI reset alone                 A commit that the core has not taken is withdrawn, with no row
                                written. One that the core has taken is completed in every lane
                                with the staged row. Neither gets a B response or a COMMITS count.
                                When the core takes a commit depends on the traffic, so either
                                outcome is correct. The core copies the row on the edge at
                                which it takes the commit, so a reset on that edge still writes
                                the staged row.
both resets                     Every element and descriptor in flight is dropped and the staging
                                register is cleared. The commit is withdrawn unless its write
                                strobe has already left the table loader, in which case the
                                write completes.
==============================  ===================================================================
