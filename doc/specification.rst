==========================
Brachium-FTU Specification
==========================

Brachium-FTU is the feature transform unit of a recommendation inference
accelerator. The accelerator carries eight of them, one for each
embedding-lookup cluster. The unit takes ragged feature lists from the DMA
engine, turns every element into a bucket index or a hashed index, and sends
the indices to the lookup engine in packed 512-bit beats, with the truncated
length and the offset of every list on a side stream. It is built in ASAP7 for
a core clock of 1.35 GHz (740.7 ps) at SS, 0.63 V and 100 C.

The unit has two physical levels. ``ftu_slice`` is a hardened partition that
holds two transform lanes and their twelve SRAMs. ``ftu_top`` places four
copies of it (``u_slice0`` to ``u_slice3``) and contains the shared logic: the
input buffer and distributor, the transport stages, the packer, the output
elastic buffer, the length and offset queue, the AXI4-Lite table loader, the
pass-through bus, and the clock and scan logic. The number of lanes in a slice
is the package parameter ``LANES_PER_SLICE``. The top is built for
``LANES_PER_SLICE`` = 2, which gives eight lanes, and the slice's ``LANES``
parameter may be 1 or 2.

=====================  ===============================  =============  ======  ==========  =========================
Level                  Contents                         Cells          Flops   Area (um2)  SRAMs
=====================  ===============================  =============  ======  ==========  =========================
``ftu_slice``          two lanes, table write port      34,525         3,371   21,649      4 x 64x256, 8 x 256x128
``ftu_top`` own logic  input, distributor, transport,   32,819         10,663  11,629      4 x 256x128, 2 x 256x64
                       packer, queues, AXI4-Lite,
                       pass-through, clocks
whole unit                                              about 171,000  24,147  98,225      54
=====================  ===============================  =============  ======  ==========  =========================

These are the figures of the first synthesis, a trial at the 740.7 ps period
and the slow corner, before scan insertion, clock tree and repair. The cell
counts include the SRAMs. In the slice the SRAMs take 17,077 um2 and the
standard cells 4,572 um2, and in the top the six SRAMs take 6,880 um2. The
plan had estimated 70,000 instances for a slice of two lanes and 40,000 for
one. A slice of one lane synthesizes to 16,838 cells, so ``LANES_PER_SLICE``
stays at 2, the value nearest the planned size. The whole unit comes to
4 x 34,525 + 32,819 cells, about 171,000, before scan, clock tree and repair.

Ports, handshakes and the register map are specified in *Brachium-FTU
Interface*, and what the chip must provide in *Brachium-FTU Integration
Notes*.


Data Flow
=========

Elements move from north to south. The DMA stream enters at the north edge,
where element slot i of every beat goes to lane i, that is lane i mod 2 of
slice i/2 (rounded down). Because a slot always feeds the same lane, the input
needs no crossbar. List boundaries are carried by tagging every slot with its
feature and its position in its list. The lanes return one result per element
to the south band, where the packer compacts the kept indices into beats for
the lookup engine, and the length entries of the lists follow on their own
stream.

Slices 0 and 1 form the top row and slices 2 and 3 the bottom row, with slices
0 and 2 on the west side. The distributor and the AXI4-Lite loader sit in the
north band. The packer, the output elastic buffer and the length and offset
queue sit in the south band.


Lane Function
=============

A lane takes one element per cycle with its feature (0 to 63) and its position
in its list (counted from 0), and returns an index and a keep flag exactly 12
cycles later. Lanes never stall. The feature's configuration row selects the
operation. Its fields (op, scale, clamp_lo, clamp_hi, salt, table_size and
max_length) are laid out in *Brachium-FTU Interface*, section Table Rows.

====  ==============  =====================================================
op    Name            Function
====  ==============  =====================================================
0     BUCKET          bucket search on the raw FP32 value
1     LOG_BUCKET      log, scale and clamp, then bucket search
2, 3  HASH            salted hash of the 64-bit ID, reduced to table_size
====  ==============  =====================================================

Dense features carry the FP32 value in bits [31:0] of the element, and bits
[63:32] are ignored. Sparse features use all 64 bits as the ID.

Truncation
----------

For every operation an element is kept when ``position < max_length`` and
``table_size != 0``. A dropped element still travels through the lane with its
keep flag at 0, and its index is not defined. Table size 0 therefore drops
every element of its feature, for the bucket operations too. For a hashed
feature the multiply-high would give index 0, which is not below the table
size.

FP32 Order
----------

The clamp and every boundary compare use one total order on 32-bit patterns.
A pattern is NaN when its exponent is all ones and its mantissa is not zero,
whatever its sign. For any other pattern x, with -0 (0x80000000) first
replaced by +0, the key is ``x ^ 0x80000000`` when the sign bit is 0 and ``~x``
when it is 1. Keys compare as unsigned 32-bit numbers, so denormals are ordered
by value, -0 equals +0, and the infinities lie at the two ends.

The predicate ``le(b, v)``, boundary b at or below value v, is false when b is
NaN, true when v is NaN and b is not, and ``key(b) <= key(v)`` otherwise.

Normalization
-------------

Operation 1 replaces the value x by a fixed-point log of its magnitude, scaled
and converted back to FP32. The sign of x is ignored. With
``a = x & 0x7FFFFFFF``:

===============================  =========================================
Input                            Result y
===============================  =========================================
a > 0x7F800000 (NaN)             0x7FC00000 (NaN)
a == 0x7F800000 (infinity)       0x7F800000 (+infinity)
a < 0x00800000 (zero, denormal)  0xFF800000 (-infinity)
any other                        log, scale and conversion below
===============================  =========================================

The log is ``L = a - 0x3F800000`` as a signed 32-bit number. It is log2 of
``|x|`` in fixed point with 23 fraction bits, exact at powers of two and
following Mitchell's approximation between them. The product ``P = L *
scale`` is a signed 48-bit number with 35 fraction bits, since scale is
unsigned Q4.12.

P is converted to FP32 by truncation. P = 0 gives 0x00000000. Otherwise the
sign bit is set when P is negative, e is the index of the highest set bit of
``m = |P|``, the exponent field is ``e - 35 + 127`` and the mantissa field is
the 23 bits of m below bit e, filled with zeros on the right where e < 23.
There is no rounding. Because ``|L| < 2^30`` and ``scale < 2^16``, the exponent
field lies between 92 and 137, so the result is never infinite or denormal.

The result, including the infinities of the table above, is then clamped. A
NaN stays NaN. Otherwise y is replaced by
clamp_lo when clamp_lo is not NaN and ``key(y) < key(clamp_lo)``, or else by
clamp_hi when clamp_hi is not NaN and ``key(y) > key(clamp_hi)``. A bound
equal to y leaves y as it is, and a NaN bound disables its side. Only
operation 1 clamps.

Bucket Search
-------------

Operations 0 and 1 search the value v (x for operation 0, the clamped y for
operation 1) in two levels of eight.

1. The first-level row of the feature holds S[0] to S[7], with S[j] in bits
   [32j+31:32j]. ``c1`` is the number of j with ``le(S[j], v)``, and
   ``k = min(c1, 7)``.
2. Boundary group k of the feature holds G[0] to G[7], with G[i] in bits
   [32i+31:32i]. ``c2`` is the number of i with ``le(G[i], v)``.
3. The index is ``min(8k + c2, 63)``, zero-extended.

A well-formed table holds up to 63 ascending boundaries B[0] to B[62], with
every unused boundary and B[63] set to NaN, ``S[j] = B[8j+7]`` and group g
holding B[8g] to B[8g+7]. The index is then the number of boundaries at or
below v, and a NaN value lands in the last used bucket. Tables that are not
well formed still give the index defined above.

Hash
----

Operations 2 and 3 hash the 64-bit ID with the feature's salt. All products
are taken modulo 2^64 except the last::

    h = id ^ salt
    h = h ^ (h >> 33)
    h = h * 0xFF51AFD7ED558CCD
    h = h ^ (h >> 33)
    h = h * 0xC4CEB9FE1A85EC53
    h = h ^ (h >> 33)
    index = (h * table_size) >> 64

The index is the high 32 bits of the 96-bit product, so it is always below
table_size.

Lane Pipeline
-------------

The lane is 12 register stages from the slice input register (L0) to the slice
output register (L11). The table gives what the register of each stage holds.
An SRAM read issued in one stage gives its data in the next, and each SRAM is
read only for a valid element of an operation that uses it.

=====  ==============================================  ==============================================
Stage  Bucket path (ops 0 and 1)                       Hash path (ops 2 and 3)
=====  ==============================================  ==============================================
L0     slice input register, configuration read        same
       issued
L1     configuration row                               same
L2     log2 of the magnitude, class of the value,      ``id ^ salt`` after its first xor-shift,
       keep flag                                       keep flag
L3     scaled log (30 x 16 product)                    first multiply, partial products
L4     FP32 conversion, first-level read issued        first multiply, xor-shift
L5     clamped value, separators                       second multiply, partial products
L6     eight first-level flags, group k, second-level  second multiply, xor-shift
       read issued
L7     boundary group                                  multiply-high by table_size, low products
L8     eight second-level flags                        multiply-high, low carry
L9     bucket index                                    multiply-high, high products
L10    bucket index, delayed                           index
L11    result select, output register                  same
=====  ==============================================  ==============================================

The first-level SRAM is addressed by the feature alone. It is read at L4, so
that the separators and the clamped value meet at L5. The four 256x128 SRAMs
(B0 to B3) hold two groups in each row. They are addressed together at
``{feature, k[2:1]}``, and only the pair that k[0] selects is enabled, ``{B1,
B0}`` for an even group and ``{B3, B2}`` for an odd one. No SRAM output feeds
more logic in its cycle than the period leaves after its derated
clock-to-output of 334 ps at SS (section SRAM Models), with the SRAM clocked
ahead of its registers (section Slice).


Top Function
============

Lists and Beats
---------------

The DMA data stream carries the elements of consecutive lists back to back,
and a list can span beats. Each beat holds ``dma_count`` elements in slots 0
upward. The length stream carries one descriptor per list in the same order
(length, feature, and whether the list ends its batch). A list of length n owns
the next n element slots of the data stream, and a list of length 0 owns none.
A beat with a count of 0 is accepted and carries nothing.

Batch ends concern only the length entries. The lanes, the packer and the
output buffer treat the kept indices as one sequence in input order, and the
lookup engine divides that sequence into lists and batches by the length
stream, as *Brachium-FTU Interface*, section Lookup Streams, describes.

Distributor
-----------

Accepted descriptors wait in two flop queues. The descriptor queue holds up to
32 descriptors until their length entries have been made. The list queue holds
up to 16 descriptors of lists with elements until the list tracker starts
them, so that empty lists never stand between the tracker and the next list
that owns slots. A descriptor enters the descriptor queue, and the list queue
as well when its length is not 0, in the cycle in which it is accepted.
``dma_len_ready`` is registered, and it is high in a cycle exactly when the
descriptor queue then holds fewer than 32 descriptors and the list queue fewer
than 16 lists. The depths let an engine that sends its descriptors ahead place
those of two beats of eight one-element lists, each list followed by an empty
list, before the beats arrive (section Latency).

Each queue keeps its two oldest entries in head registers, which the tracker
and the sequencer read, and the others in a body of registers that is read at
a pointer and written at the first free entry. A pushed descriptor therefore
reaches the two heads and one body entry, and a pop reaches only the heads,
the pointer and the count. The count register leaves out a descriptor
accepted in the cycle before, whose transfer is held in a flop of its own, so
the ``dma_len_*`` ports reach no adder. For ``dma_len_ready``, a queue has
room after a cycle in which it pops an entry, in which it holds fewer than 31
entries (15 for the list queue), or in which it holds 31 (15) and takes none.

Accepted beats wait in a two-beat buffer until the list tracker has issued all
of their slots. The tracker walks the slots in order and gives each one its
feature and position. Wherever the open list has no elements left, it starts
the next list from the list queue. A list starts only in a cycle that issues at
least one of its elements.

In one issued cycle the tracker starts at most two lists. Batch ends place no
limit on issue, and the cycle after a batch end issues normally. Slots beyond
the second start are issued in the following cycles. A beat holds at most
eight list starts, so once their descriptors are in the list queue it is
issued over at most four cycles. The tracker's decision is registered, and the
issue register of each slot sends valid, data, feature and position to its
lane one cycle later. The decision register also sends the packer a tag with
the acceptance stamp of the beat (section Packer).

Each beat in the buffer also keeps a 3-bit count of the cycles since its
acceptance, which stops at 5. When the count is 5 at the decision, the beat was
accepted more than four cycles earlier, and the tag carries the stamp
counter's value less 4 instead of the beat's stamp. This happens only when a
descriptor comes late or issue is held by a stall, a pause or a commit, and it
keeps every index within the flush age when it reaches the packer. The clamp
is decided on the count and not on the difference of two stamps, because the
5-bit stamps wrap every 32 cycles, and a beat that waited 32 cycles would read
as fresh.

A beat is accepted only when it can be issued in the cycle after its
acceptance, because the latency limit leaves an element three cycles of issue
delay and a beat that is issued over four cycles needs all three for itself
(section Latency). ``dma_ready`` is registered. It is set for the next
cycle exactly when issue has beat credits and is not paused by the output
buffer, the core is not in reset, and the buffer will then be empty or hold
exactly one fresh beat that is known to leave in one issued cycle. The fresh
beat is counted as eight elements. It is known to leave in one cycle when one of these lists
continues past the rest of the current head and the eight slots after it:

- the open list
- the first list in the list queue
- the second list in the list queue.

A table commit lowers ``dma_ready`` only through these rules. The count of the buffer after the cycle includes a head that a
waiting commit holds, so a fresh beat accepted behind a head that is then
held waits in the second entry, and no further beat is accepted until the
head leaves. Assertions check that the buffer never takes a third beat, and
that a beat accepted while no waiting commit, pause or credit shortage holds
issue is the only beat in the buffer in the next cycle.

Length Entries
--------------

The entry sequencer in the north band makes one length entry for every
descriptor, in descriptor order, and at most two in a cycle. While it holds
entry credits, it takes the descriptor at the head of the descriptor queue

- at once, for an empty list
- once the tracker has started the list, for a list with elements.

A counter of the lists that the tracker has started and the sequencer has not
yet taken decides the second case, and it counts a start from the cycle after
the decision. The sequencer's register sends the cycle's descriptors to the
entry builder in the south band. A started list waits only for the
descriptors ahead of it, which the sequencer takes two a cycle while entry
credits last. Behind a run of empty lists, the entry of a list can therefore
reach the length and offset queue after the list's first index has reached
the output buffer. An entry holds:

- length, which is 0 when the feature's table size is 0 and
  ``min(input length, max_length)`` otherwise
- offset, the sum of the lengths of the earlier lists of the batch, a 32-bit
  sum modulo 2^32 that restarts at 0 after every batch end and after a core
  reset
- feature, and last, which is set for the list that ends the batch.

The length is taken from a copy of max_length and of ``table_size != 0`` for
every feature (64 x 17 flops), which is written with every configuration row
commit. The copy has no reset, so it stays equal to the configuration SRAMs
across resets, but a scan test overwrites it. The entries are built in the
south band. The copy is read in a stage of its own, and the input length is
compared with the limit in the next. The lengths of the cycle's two entries are
summed one stage ahead, together with the restart when the first entry ends a
batch, so the 32-bit running offset adds a single term per cycle. A cycle whose
two entries both end batches gives the second entry offset 0 and leaves the
running offset at 0. Because every list sees one row for all of its elements
and its entry (section Tables and Commits), the entry's length always equals
the number of the list's kept elements.

Credits
-------

Lanes never stall, so everything issued must find room downstream. The
tracker issues a cycle only while it holds beat credits for the output elastic
buffer, and the entry sequencer takes a descriptor only while it holds entry
credits for the length and offset queue.

========  =================================  ===============================================
Credit    Initial count                      Taken
========  =================================  ===============================================
beat      256, the buffer's SRAM capacity    1 per issued cycle, by the tracker
entry     512, the queue's SRAM capacity     1 per length entry, by the entry sequencer
========  =================================  ===============================================

The queue's flops add no capacity to the entry count, because an entry cannot
wait in them. A beat credit comes back when a beat leaves on ``lkp_*``. The
packer holds one credit while it keeps a pending partial beat and returns
every other credit as soon as it has merged the issued cycle that brought it
(section Packer). An entry credit comes back when an entry leaves on
``lkp_len_*``. Takes reach a counter one cycle after the register that spends
them, so the tracker and the sequencer each need at least four credits in
hand, and each therefore stops with up to three credits unused. Assertions check that no credit counter underflows and that neither
queue overflows.

Transport
---------

Every lane has two transport stages on the way in and two on the way out, so
all lanes have the same latency and results reach the packer in issue order.
Top-row slices take both input stages in the north band, and bottom-row slices
take the second one in the centre channel. On the way out, top-row slices pass
their first stage in the centre channel, and bottom-row slices take both in the
south band.

The tag of each issued cycle leaves the decision register with it and passes a
delay line of 17 stages, as many as the issue register, the feed, the lane and
the return together (1 + 2 + 12 + 2). It therefore meets the cycle's eight
results at the packer input, 18 cycles after the tracker's decision
(``ISSUE_TO_PACKER``). The tag holds a valid bit and the 5-bit stamp.

Packer
------

The packer takes the eight lane results of one issued cycle together with its
tag. Its three register stages hold the counted results, the compacted
indices and the outgoing beat. In the merge cycle, between the second and the
third, the compacted indices join the pending ones in slot order, and the
packer makes at most one beat:

- a full beat of the eight oldest indices, when the pending and arriving
  indices number eight or more, the rest staying pending
- otherwise a partial beat of all of them, when the oldest has reached the
  flush age.

A beat holds the indices of consecutive lists in input order, whatever lists
and batches they belong to. A batch end does not close a beat, and a cycle
whose elements are all dropped adds nothing. The packer therefore never makes
a beat without indices, and never more than one beat in a cycle.

The age of the oldest pending index is the cycle count minus the stamp that
its issued cycle carried, both 5 bits wide, modulo 32. The stamp counter in
the north band and the packer's cycle counter must hold the same value in
every cycle. Both are cleared by their group's reset register, one register
after the pin register (section Minimum Lengths), so they leave reset on the
same edge, although the rest of the packer is cleared by the pin register. An
assertion checks that they agree.

The flush age is ``FLUSH_AGE`` = 24. An index merges 21 cycles after its stamp
when it is issued in the cycle after its beat's acceptance, and never later
than 24 cycles after it, because a stamp is never more than four cycles older
than the decision. The age therefore never wraps. Without backpressure, a beat
made in merge cycle m is presented on ``lkp_*`` in cycle m+3.

The indices that a full beat leaves pending came in the merge cycle's own
issued cycle, and they leave by fullness or at their own flush age. An index
that merges at age 24 can meet only indices of its own beat, because every
index of an earlier beat carries an older stamp and has left at its own flush
age. A beat holds at most eight elements, so none is left over. Every index is
therefore presented at most 24 + 3 = 27 cycles after its stamp. Where a partial
beat is cut depends on these stamps, which the ports do not show, so the
interface leaves the count of every beat free.

The packer receives one beat credit with every issued cycle and holds one while
a partial beat stays pending. In each merge cycle it returns the credits that
came with the merged issued cycle and with the pending beat before the merge,
less one for a beat that it makes and one for a pending beat that it keeps. It
makes a beat and keeps one pending only when eight or more indices meet, which
needs both an issued cycle and a pending beat, so the return is 0 or 1.
Assertions check that the return is 0 or 1, and that no index merges or stays
pending at an age over 24.

Output Elastic Buffer
---------------------

Four 256x128 SRAMs side by side hold 256 beats of 512 bits. They are
single-port, so in one cycle they either write a beat or read one. While the
lookup engine takes beats, the beats pass from an input register into a
three-entry flop head, whose first entry is the output register, and the SRAMs
stay idle. Once the head is full, every arriving beat is written into the
SRAMs until they are empty again, so order is kept, and issue continues while
beat credits last. A write always has priority over a read.

When ``lkp_ready`` is high and the SRAMs hold beats, the buffer pauses issue.
The beats already in flight keep arriving and are written, and the SRAMs are
read in the cycles without a write. The pause is lifted in time for the first
new beat to arrive as the SRAMs become empty. From the pause falling to that
beat in the input register takes 23 cycles: 1 for the distributor's register
on the pause (``PAUSE_DELAY``), 18 to the packer (``ISSUE_TO_PACKER``), 3 in
the packer and 1 into the buffer. The pause is lifted when the beats in the
SRAMs, plus twice the number of cycles in which beats issued before the pause
can still arrive, fall below that time. A beat still to come counts twice,
because its write also takes a cycle from the reads. If the SRAMs still hold
beats once the refill time has passed, issue is paused again, and a stall
during the pause lifts it so that issue continues while credits last.

The cost of a stall was measured on the output buffer alone with a stream of
one beat per cycle:

====================  ====================
Stall (cycles)        Output cycles lost
====================  ====================
4                     27
16                    39
64                    87
300                   301
====================  ====================

A stall of S cycles, up to 64, costs at most S + 23 output cycles, because
the beats still in flight take the SRAM port from the reads, and full rate
returns within 26 cycles of the stall's end. A stall long enough to use up the
beat credits stops issue during the stall itself and then costs at most S + 1
output cycles.

Frequent short stalls are a known weakness of the single-port buffer with
write priority. With ``lkp_ready`` high in a random 90% of cycles, at least
half of the cycles with ``lkp_ready`` high carry a beat. Far fewer than all of
them do, because after every stall the arriving beats keep taking the port
from the reads.

Length and Offset Queue
-----------------------

Two 256x64 SRAMs form even and odd banks of 512 entries. Each bank is
single-port, so it takes one write or one read in a cycle. Entries alternate
between the banks in order, so the two entries that the entry sequencer makes
in one cycle always go to different banks. Lists that start or end together
in one issued cycle need no more writes in that cycle, because their
descriptors wait in the descriptor queue and the sequencer takes them two a
cycle. Each entry is registered on arrival and written in the next cycle, and
writes have priority over reads. A bank is read only in a cycle in which it is
not written. In each cycle the queue reads the next entry when its bank is
free, and the entry after it as well when that bank is free too, into a
four-entry flop head whose first entry drives ``lkp_len_*``. Reads are issued
only for places in the head that are free after the entries held and those
already read, and a transfer on ``lkp_len_*`` in the same cycle is not
counted. A cycle without writes therefore reads two entries. This keeps the
queue at one entry a cycle when the sequencer makes its entries in pairs every
second cycle, as it does for a stream of beats that each hold a one-element
and a seven-element list. One read a cycle would serve only every second
cycle there, and the queue would fill and hold back the descriptors. Once
``lkp_len_ready`` has been low long enough to fill the queue, the sequencer
makes one entry in every cycle as credits return, so every cycle writes a
bank, and the queue then serves about 0.79 entries a cycle until the
sequencer pauses. An entry
is stored as feature in bits [5:0], length in [21:6],
offset in [53:22] and last in bit 54.


Latency
=======

Latency is counted in ``clk`` cycles, without backpressure on either lookup
stream, from the later of two cycles to the cycle in which the element's index
is first presented on ``lkp_*``. The two are the element's transfer on
``dma_*`` and the first cycle in which its list's descriptor is offered on
``dma_len_*`` (``dma_len_valid`` high with that descriptor). An index depends
on both. A descriptor that the engine offers after the element, behind a run
of empty lists for example, holds the element until it comes, and the count
then starts at its offer. A descriptor that the unit refuses is counted from
its offer and not from its transfer, so the wait is counted against the unit.

===============================================================  ===========  ======
Step                                                             Where        Cycles
===============================================================  ===========  ======
input beat buffer                                                north band   1
distributor (list tracker decision and issue registers)          north band   2
transport to the slice                                           top          2
lane, slice input register to slice output register              slice        12
transport to the packer                                          top          2
packer (gather, compaction, beat assembly)                       south band   3
output buffer input register and output register                 south band   2
element that fills a beat                                                     24
longest wait of a partial beat                                   south band   3
longest latency                                                               27
limit                                                                         28
===============================================================  ===========  ======

An element is decided at most four cycles after the later of the two cycles.
A beat holds at most eight list starts and the tracker makes two a cycle, so
the eighth start comes three cycles after the first, in the fourth cycle after
the beat's acceptance. A descriptor that comes later can find only unstarted
lists of its own beat ahead of it, and because descriptors come one a cycle
while the tracker starts two, its list still starts within four cycles of its
offer.

The unit refuses a descriptor only while one of its queues is full. When the
element is already in the unit, the unstarted lists ahead of the refused
descriptor all have elements in the two beats of the buffer, fewer than 16, so
it is the descriptor queue that is full, and every descriptor ahead is empty
or belongs to a list of those beats or to one that has started. The first
unstarted list starts in the cycle after the element's acceptance, the
sequencer takes two descriptors a cycle from the cycle after that, and the
refused descriptor is taken in the third cycle after the element's acceptance,
in time for a decision in the fourth.

The stamp of an issued cycle is at most four cycles older than its decision,
and it is never later than the later of the two cycles, so every index is
presented at most 27 cycles after that cycle (section Packer). Neither empty
lists nor batch ends take an issued cycle.

Some cases, each with its beat accepted in cycle a by an idle unit that
already holds the descriptors that the beat needs, except in the last row:

==================================================  =======  ===========  ===========
Input                                               Issued   Last merge   Latency
                                                    cycles   (age)
==================================================  =======  ===========  ===========
eight elements of one list, filling a beat          1        a+21 (21)    24
one element, and nothing after it                   1        a+21 (21)    27
eight one-element batches in one beat               4        a+24 (24)    27
eight one-element lists, each followed by an empty  4        a+24 (24)    27
list, with all 16 descriptors sent ahead
three one-element batches, each followed by an      2        a+22 (22)    25
empty batch, then a list of five elements
a list that ends in slot 3 and a list that starts   1        a+21 (21)    24
in slot 4
one element of a list whose descriptor is first     1        d+21 (24)    24, counted
offered in cycle d, three or more cycles after a                          from d
==================================================  =======  ===========  ===========

A table commit adds at most one cycle to the longest latency (section Tables
and Commits). The decision that takes the commit issues nothing and moves every
later decision by one cycle. A list that a marked head holds back starts two
decisions after the end of the open list. That end lies in a head decided in
the cycle after its acceptance, because a beat accepted behind a fresh head
is covered by a list that runs through it, so the held list starts at most
three cycles after the head's acceptance. Every element is therefore decided
within five cycles of the later of its two cycles. No element meets two
commits, since the next commit waits for the first one's B response. An
element that is decided five cycles after that cycle carries the stamp
counter less 4, one cycle later than that cycle, and its index is presented
at most 28 cycles after it. The worst case is a marked head accepted in cycle
a in which the open list ends in slot 0, with one-element lists in slots 1 to
6 and a long list from slot 7. It is decided in a+1 (slots 0 to 2), the
commit is taken in a+2, and the rest follows in a+3, a+4 and a+5, so the long
list's first index is presented in a+28. A commit adds nothing to the
descriptor path, because the entry sequencer never waits for one.

In the beat of eight one-element batches, the decisions in cycles a+1 to a+4
start two lists each, the eight indices merge two a cycle from a+21 to a+24,
and at a+24 the oldest reaches the flush age as the eighth arrives. One beat
with ``lkp_count`` 8 is presented in cycle a+27, and the eight entries, each
with length 1, offset 0 and last set, leave on ``lkp_len_*`` one a cycle.

Descriptors Offered Late
------------------------

Counted from the element's transfer alone, the limit holds when the element's
descriptor and every descriptor before it have been taken by the cycle in which
the element is accepted. An engine that sends its descriptors ahead achieves
this while the queues have room, that is for the first 32 descriptors whose
entries have not been made and the first 16 lists that have not started. Two
beats of eight one-element lists, each list followed by an empty list, need
exactly that. Further descriptors are offered one a cycle as the queues drain,
possibly after their elements have been accepted, and each descriptor beyond
the queues' room adds about one cycle to the latency of the elements behind
it, counted from their transfer. Counted from the descriptor's first offer,
these elements stay within the limit.


Throughput
==========

The unit takes one element per lane per cycle, eight per cycle or 10.8 G
elements per second, while every beat is full and no rule holds issue. On the
sustained workload, with lists of 20 elements on average, it must keep at
least seven eighths of that. The costs of the rules are:

=========================================  =============================================
Event                                      Cost
=========================================  =============================================
beat with more than two list starts        1 input cycle for every further two starts
fresh beat not known to issue at once      1 input cycle
stall of S cycles, up to 64                at most S + 23 output cycles
stall that uses up the beat credits        at most S + 1 output cycles
table row commit                           at most 3 input cycles
=========================================  =============================================

Only lists with elements count as starts. Batch ends and empty lists cost no
input cycle, and the length entries are made beside the issue, two a cycle,
while the workload brings about one list for every two and a half beats. A
fresh beat costs a cycle only when the open list and the next two lists all
end within the rest of the head and the fresh beat, at most 16 slots, or are
not yet in the list queue. A beat needs a second issued cycle only when three
lists start within its eight slots. At 20 elements per list both are rare, so
the workload loses mainly its backpressure episode. The workload run of the
testbench measures the sustained rate as ``sustained_pct`` (input elements per
lane per cycle, in percent), and the target is 87.5. Its lists are these:

- lengths uniform from 1 to 40, and 3% of the lists empty
- batches of 16 to 48 lists
- eight features, two bucketized, two log-bucketized and four hashed
- every descriptor sent ahead of its list's elements
- one backpressure episode, a stall of ``lkp_ready`` for 48 cycles, within
  the 3,000-cycle measuring window.


Tables and Commits
==================

Every lane holds the tables of all 64 features, so any element can go to any
lane. Tables are written over AXI4-Lite into a 256-bit staging register, one
32-bit word at a time, and the write of a row's last word commits the row.

A commit takes effect between two lists, at an empty slot that passes
through every lane. From the cycle after the table loader sees the commit
request, every beat accepted at ``dma_*`` is marked. Lists in beats accepted
earlier start as usual, and the open list runs to its end, taking further
beats from the DMA engine as it needs them, so a waiting commit never blocks
the beats that the open list needs to finish. Where the open list ends in a
marked head, only lists that also end in that head start beside it, and a
list that would stay open waits. The loader takes the commit in the first
decision that finds no open list and a head that is marked or absent. That
decision issues nothing. The marks are cleared on the edge that takes the
commit, or that withdraws it after an AXI reset. The loader reads the AXI
side's request and staging register directly, so on one edge it either takes
the request and copies the staged row, or sees the request withdrawn. Because the lanes never stall and every slice is fed
over two stages, the empty slot stands at the same stage in every lane of
every slice, five cycles after the decision at L0.

The loader copies the staged row on the edge that takes the commit, into
registers without reset, and raises ``tbl_write`` so that every slice writes the selected SRAMs in the
cycle in which the empty slot stands at the stage that reads them. Elements
ahead of the slot have read the old row, and the elements behind it read the
new one. Nothing drains, and ``dma_ready`` stays as the other rules set it.

=============================  ========  ==================  ===================
Table (commit taken in         Read at   ``tbl_write`` high  SRAMs written at
decision b)                                                  the edge ending
=============================  ========  ==================  ===================
0, configuration               L0        b+4                 b+5
1, first-level separators      L4        b+8                 b+9
2, second-level groups         L6        b+10                b+11
=============================  ========  ==================  ===================

A configuration row also writes the top's copy of max_length and
``table_size != 0``, on the same edge as the configuration SRAMs, through a
register without reset in the entry builder that matches the slices'
registered ``tbl_write``. No reset can therefore apply one write without the
other. An entry reads the copy two cycles after the entry sequencer takes it
(the sequencer's register, then the builder's input register). Length entries
of lists that started before the commit can read the copy after the write,
because the sequencer takes a started list only in descriptor order and may
lag behind the tracker (section Length Entries), and entries of lists that
started after it can read the copy before the write. The sequencer therefore
never waits for a commit, and marks entries instead. It learns of a
configuration commit in cycle b+1, when every list that it counts as started
began before the commit, because decision b started none. An entry of such an
earlier list taken from b+4 on is marked as earlier, and the builder gives an
earlier entry of the committed feature the replaced max_length and
``table_size != 0``, which it keeps from the write. An entry of a later list
taken in b+1 to b+3 is marked as later, and the builder gives a later entry of
the committed feature the new values from the loader's copied row. Every other
entry reads the copy.

The loader completes the commit 12 cycles after taking it, once the row is in
effect in every lane, and for a configuration row once every list that
started before it has its entry. The committing write's B response then
follows. A commit costs one decision without issue, and where the open list
ends in a marked head, at most one more issued cycle for the starts that the
head holds back. Because the beat behind such a head waits, a commit costs
at most three input cycles.

Release 1.0 took a commit only after the lanes had drained and every started
list had its entry, about 25 cycles after the last issue, and held
``dma_ready`` low meanwhile. Lists in marked beats then exceeded the latency
limit by about that much. It also wrote the copy of the limits one cycle before
the configuration SRAMs, so both resets between the two writes leave them
apart. Release 1.1 changes the top's table loader, distributor, entry sequencer
and entry builder to the rules above as a functional ECO on the release 1.0
layout. The slices are not changed, because the slice already writes at the
registered strobe and its SRAMs are idle for an empty slot.

Every list sees either the old row or the new one, for all of its elements and
its length entry. A list is counted as accepted with the beat that holds its
first element. Lists accepted before the committing write see the old row, and
lists accepted on or after its B response see the new row. A list accepted in
between may see either.

The loader holds the copied row until the next commit, which comes only after
this commit's B response. The slice registers ``tbl_write`` and writes every
SRAM that the table code selects:

==========  =======================================  ==================================================
Table       SRAMs                                    Row and data
==========  =======================================  ==================================================
0           configuration, 64x256                    row feature, all 256 bits
1           first-level separators, 64x256           row feature, all 256 bits
2           second-level groups, four 256x128        row ``{feature, group[2:1]}`` of B0 (bits [127:0])
                                                     and B1 (bits [255:128]) for an even group, of B2
                                                     and B3 for an odd one
3           none                                     ignored
==========  =======================================  ==================================================

``tbl_data`` is not registered in the slice and goes straight to the SRAMs'
write data. The top holds it stable from at least one cycle before
``tbl_write`` rises until at least two cycles after it falls, so the
constraints time ``tbl_data`` to the SRAM data pins as a two-cycle path. An
assertion in ``ftu_slice`` checks the stability. This saves the hold buffers
of about 2,000 write-data pins in every slice. ``tbl_data`` changes on the
edge that takes a commit, at least three cycles before the first strobe. No
read meets a write, because the empty slot stands at the reading stage when
the write is applied, and the testbench checks this at the slice ports.


Clocks
======

==================================  ===============================================  ===========  ================
Clock                               Source                                           Period       Modes
==================================  ===============================================  ===========  ================
``clk``                             port                                             740.7 ps     func
``axi_clk``                         clock gate on the group 0 clock, enabled by      1481.5 ps    func
                                    ``axi_phase``
``test_clk``                        port, from the chip's test controller            1000 ps      shift, capture
``shift_clk0`` to ``shift_clk3``    clock gates on ``test_clk``, 500 ps pulses       4000 ps      shift
                                    rising at 0, 1, 2 and 3 ns of every 4 ns
``capture_clk``                     the phase 0 pulse, to every slice and group      4000 ps      capture
==================================  ===============================================  ===========  ================

The chip's clock controller divides ``clk`` by two for its AXI interconnect and
sends the phase of that division on ``axi_phase``, high in the ``clk`` cycle
that ends on an ``axi_clk`` rising edge. ``axi_clk`` is the kit's clock gate
(wrapper ``ftu_clock_gate``) on the group 0 clock with ``axi_phase`` as its
enable and ``test_mode`` as its test enable. Its edges therefore match those of
the master's clock. It is a divided clock, synchronous to ``clk``, and the
crossings between the two are timed paths with no synchronizers.

The phase generator is a two-bit counter on ``test_clk``, cleared by every
``test_clk`` edge while ``test_mode`` is 0 and unknown until the first such
edge. These two flops are the only unscanned flops of the unit, because they
make the shift clocks. Its decoded states enable four clock gates on
``test_clk`` with their test enables tied low. At most one phase is high at a
time, and all are low while ``test_clk`` is low.

Eight clock muxes (wrapper ``ftu_clock_mux``) at the die centre drive the four
slice clocks and the four top group clocks. Clock k is ``clk`` when
``test_mode`` is 0, ``shift_clk{k}`` when ``test_mode`` and ``scan_en`` are 1,
and the phase 0 pulse when ``test_mode`` is 1 and ``scan_en`` is 0. Slice k
runs on slice clock k through its single ``clk`` port in every mode. The top's
flops are split into four groups by quadrant, and each transport stage belongs
to the group of the quadrant that it sits in, except slice 1's second return
stage in the south band, which is in group 2 so that the chains of groups 2
and 3 are within the balance of section Scan.

=====  ==========  ==================================================================
Group  Quadrant    Contents
=====  ==========  ==================================================================
0      north-west  reset pin registers, descriptor and list queues, distributor, entry
                   sequencer, slots 0, 1, 4 and 5, AXI4-Lite slave on ``axi_clk``,
                   first pass-through stage
1      north-east  slots 2, 3, 6 and 7, table loader, second pass-through stage
2      south-west  tag delay line, packer, length and offset queue, slice 1's second
                   return stage
3      south-east  entry builder, output elastic buffer
=====  ==========  ==================================================================


Resets
======

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI4-Lite side. Both are
active low and synchronous to their clock at the pins, since the chip's reset
controller synchronizes them, and both are timed inputs. Each is registered
once at the pin, and the registered reset clears the handshake outputs of its
ports in the next cycle. The exception is ``s_axi_bvalid`` and
``s_axi_rvalid``, which are also cleared by the pin itself on the edge that
first samples it low, as AXI requires of a slave in reset. The core reset is then registered once more in each
top group and once more in each slice. Every flop has a synchronous reset or
none, so every flop is a plain scan flop. SRAM contents survive both resets.

A core reset alone drops every element, descriptor, beat, length entry and
credit in flight. The AXI4-Lite side keeps its staging register and a pending
commit, which is carried out once the core reset has ended. An AXI reset alone
clears the staging register and the COMMITS count and withdraws a commit that
the core has not yet taken, while the core keeps running. With both resets the
unit returns to its state after power-up, except for the SRAM contents, the
copy of max_length and ``table_size != 0``, the table loader's copied row, and
the pass-through stages. The
outcome at the ports, including a reset during a commit, is given in
*Brachium-FTU Interface*, section Resets.

Minimum Lengths
---------------

========================  ======================  =====================
Reset                     Minimum length          Equal to
========================  ======================  =====================
``rst_n``                 16 ``clk`` cycles       11.9 ns
``s_axi_aresetn``         8 ``axi_clk`` cycles    11.9 ns
========================  ======================  =====================

Every stage of the core must be in reset in one common cycle. Otherwise an
element, a tag or a credit could pass from a stage that has already left reset
into one that has not yet entered it. The pin register's output clears the
port handshakes, the packer, the output buffer and the length queue. One
register later in each top group it clears the rest of the top, the stamp
counter and the packer's cycle counter included, and the slices
register it once more before they clear every valid flop of their lanes at
once. The reset therefore passes three register levels, and a reset of three
cycles is the least that holds every stage in reset together. The required 16
cycles leave room for further distribution stages, should the reset tree of a
slice need them.

The AXI reset clears the readies, the staging register and the commit
request one ``axi_clk`` cycle after its pin register, and the response valids
on the pin register's own edge, so two ``axi_clk`` cycles are the least. A commit that the core has already taken finishes its
row write within 12 ``clk`` cycles, and the AXI4-Lite slave accepts no write
until the table loader is idle again. No new request can therefore be answered
by the old commit's completion, whatever the length of the reset. The required
8 cycles leave room for a deeper reset tree.


Modes and Scan
==============

===========  ==================================  ============================================
Mode         Case analysis                       Clocks
===========  ==================================  ============================================
func         ``test_mode`` 0, ``scan_en`` 0      ``clk``, ``axi_clk``
shift        ``test_mode`` 1, ``scan_en`` 1      ``test_clk``, ``shift_clk0`` to ``shift_clk3``
capture      ``test_mode`` 1, ``scan_en`` 0      ``test_clk``, ``capture_clk``
===========  ==================================  ============================================

Every flop is scanned, the pass-through flops included, except the two flops
of the phase generator. ASAP7 scan flops have no asynchronous reset and only an
inverted output, so the RTL uses synchronous resets and the chains invert.
Slice k shifts on ``shift_clk{k}`` and top group k on the same phase, so the
four phases step 1 ns apart and each edge moves only the flops of one slice
and one top group. Capture runs every flop on the phase 0 pulse at 250 MHz.
The SRAM wrappers hold the SRAMs' chip enables low while ``test_mode`` is 1, so
the SRAMs neither draw access power nor write during test, and the write-data
timing exception of the table bus holds in every mode. Any clock gate that
synthesis adds takes ``scan_en`` on its test enable.

Chains stay within one shift phase. A chain may cross to the next phase only
through a lockup latch, because a step of two phases or more is a race that
timing analysis does not show, and the present design needs none. Chains are
stitched by placement after global placement and hold at most 400 flops.
The longest chain of the whole unit is at most 5% longer than the shortest, and no
shift edge may carry more than 30% of the unit's flops. Each slice has its own
chains on its ``scan_in`` and ``scan_out`` ports, which the top brings out to
its own ports. The top's chains are shared out between its groups in
proportion to their flops. The chain counts are the package constants
``SLICE_SCAN_CHAINS`` (12) and ``TOP_OWN_SCAN_CHAINS`` (40), set from the flop
counts of the synthesized levels (section RTL Freeze). The stitching gives the
top's chains to its groups in proportion to their flops:

===============  =====  ======  ======  ==============
Chains of        Phase  Flops   Chains  Chain lengths
===============  =====  ======  ======  ==============
slice k          k      3,371   12      280 to 281
top group 0      0      4,010   14      286 to 287
top group 1      1      2,533   9       281 to 282
top group 2      2      1,998   7       285 to 286
top group 3      3      2,870   10      287
===============  =====  ======  ======  ==============

The 24,895 scanned flops in 88 chains give a mean of 282.9 flops, and the
chains hold 280 to 287 flops, so the longest is 2.5% longer than the
shortest. The phase with the most flops is phase 0,
with slice 0 and group 0, which carries 3,371 + 4,010 = 7,381 of the unit's
24,897 flops, or 29.6%. These counts are from the placed layout of both levels.
The ports of each chain are listed in *Brachium-FTU
Interface*, section Scan Ports.


Floorplan and Clocking
======================

::

           north edge: dma_*, s_axi_*, axi_phase, clocks, resets, test
     +---------------------------------------------------------------+
     | north band: input buffer, distributor, AXI4-Lite, tables      |
     |   pool_in -> first stage (west)  ...  second stage (east) ->  |
     +----------------------------+----+-----------------------------+
     | u_slice0 (R0)              | cc | u_slice1 (MY)               |
     +----------------------------+----+-----------------------------+
     | u_slice2 (R0)              | cc | u_slice3 (MY)               |
     +----------------------------+----+-----------------------------+
     | south band: 2 x 256x64 queue        4 x 256x128 buffer        |
     +---------------------------------------------------------------+
                  south edge: lkp_len_* (west), lkp_* (east)

The slices sit 2x2 with the centre channel (cc) between the columns and a
second channel between the rows. Slices 1 and 3 are mirrored (MY) so that the
inner edges of all four face the centre. The clock muxes and the phase
generator sit where the channels cross, and each slice's ``clk`` pin is on its
inner edge, so the four slice clocks have trunks of equal length. The
``dma_data`` pins of each lane stand above that lane in its slice column.
The lane buses of the bottom row run over the top-row slices, and those of the
top row over the bottom-row slices, on M7.

The pass-through runs west to east along the north band on M4 and M6, with its
first stage at the west end and its second at the east end. Its 530 wires cross
the vertical lane buses at right angles instead of sharing their channels.

The south band holds the length and offset queue's two SRAMs in its west half
and the output buffer's four in its east half, each pair facing across a
16.2 um channel that holds its read logic. ``lkp_len_*`` leaves below the
queue and ``lkp_*`` below the buffer.

Slices route on M1 to M5 and bring their supply out as M5 straps. The top
routes on M1 to M7, with M6 and M7 over the slices, and M8 and M9 carry the
supply from the bumps, which stand on one 50 um array shared by both rails.

Slice
-----

Slice utilization is 62% at the start of placement, counted as the flow and
sign-off count it (cells, taps and macros over the core). The core fills the
whole slice outline. The floorplan derives the core from the synthesized
netlist at every run, with these figures for the present one:

=====================  ================
Item                   Area
=====================  ================
standard cells         4,825 um2
twelve SRAMs           17,460 um2
taps                   0.6% of the core
core for 62%           36,295 um2
=====================  ================

The standard cells are those of the synthesized netlist, with every flop
counted as the scan flop that replaces it. The SRAMs are counted by their LEF
outlines, four 64x256 of 33.25 x 46.8 um and eight 256x128 of 16.72 x 84 um,
which are larger than the 17,077 um2 of Liberty area that synthesis reports.
Taps stand every 25 um along each row and at each end of a row. The core is
therefore (4,825 + 17,460) / (0.62 - 0.006) = 36,295 um2. The slice's shape
follows from the die ratio below, and the result is rounded to a grid of
0.432 um across and 2.16 um up, which holds whole sites, rows and M4 and M5
tracks at both levels.

Each lane keeps its six SRAMs at its own end of the slice, lane 0 in the west
and lane 1 mirrored in the east. The four second-level SRAMs stand along the
south edge of the slice in two facing pairs, each pair around a 16.2 um
pin-access channel that holds the read-data logic. The separator and
configuration SRAMs stand along the north edge above them, the separator with
its pins toward the second-level channels and the configuration SRAM with its
pins toward the lane logic in the middle. The channels are 300 sites wide, so
that their rows, less the halos, stay over the 14 um that taps need. Macros
use only R0, MX, MY and R180.

The SRAM clock pins are taken off the clock net before the tree is built
and joined to it afterwards, each through a BUFx12f of its own beside the
pin. The buffer hangs on the net that feeds the tree buffer above the
nearest register leaf driver, so one buffer stands between that net and the
SRAM where two stand before the registers. At SS the derated
clock-to-output of 334 ps (section SRAM Models) leaves the compares behind
the separator and boundary reads little of the period, while the SRAM inputs
have time to spare. With the SRAMs clocked like their registers, through a
copy of the leaf driver, the reads missed setup by 77 ps, with 196 ps of
slack on the separator address and 75 ps on the boundary address. The
top's SRAMs keep that copy.

=============================  ===========  ===========  =============
Figure at SS (run L4)          Separator    Boundary     Configuration
=============================  ===========  ===========  =============
clock ahead of the registers   24 to 25 ps  26 to 33 ps  22 ps
read slack                     +53 ps       +34 ps       +68 ps
address slack                  +142 ps      +99 ps       +130 ps
=============================  ===========  ===========  =============

The clock lead is measured against the mean clock arrival of the slice's
3,371 registers, and the slacks include the scaled SRAM setup of 77 ps.

Die
---

The die is derived from the bottom up and is 1.2 times wider than tall.

- The south band must hold the output buffer's 256x128 SRAMs upright, with
  their pins on a side edge. It is at least one SRAM height (84 um) plus a 5 um
  halo above and below, 94 um.
- The north band carries the 530 ``pool_in`` pins on the west edge. On M4
  (48 nm pitch) and M6 (64 nm pitch), each at every second track, an edge takes
  10.4 plus 7.8 pins per um, so 530 pins need 29 um and the band is 30 um.
- Plain channels between the slices are at most 12 um wide.

With slice width w and height h, the die is ``W = 2w + 12`` wide and
``H = 30 + 2h + 12 + 94`` tall, and ``W = 1.2 H`` gives ``w = 1.2 h + 75.6``.
With the slice core ``w h = 36,295 um2`` this gives ``w = 249.9 um`` and
``h = 145.3 um``, and after rounding to the grid:

====================  ========================  ============
Item                  Size                      Area
====================  ========================  ============
slice                 249.696 x 144.720 um      36,136 um2
die                   511.272 x 425.250 um      0.217 mm2
====================  ========================  ============

The slice's utilization comes to 62.3%. The die's edges are rounded down to
the site and row grid, which leaves a centre channel of 11.88 um, a channel of
11.88 um between the rows, a north band of 29.97 um and a south band of
93.96 um. The die is 1.202 times wider than tall. The core of each level fills
its die:

=============  ==============================  ==============================
Level          Die                             Core
=============  ==============================  ==============================
``ftu_slice``  (0, 0) to (249.696, 144.720)    (0, 0) to (249.696, 144.720)
``ftu_top``    (0, 0) to (511.272, 425.250)    (0, 0) to (511.272, 425.250)
=============  ==============================  ==============================

Slices route on M1 to M5 and bring their supply out as M5 straps. The
straps stand in VDD and VSS pairs 3.888 um apart, so that the drop along the
M1 and M2 rails between them stays within the slice's share below, and the
slice's pins keep clear of them. The top lands its M6 straps on every slice
strap that they cross (see Current Budget below).


Power and IR Drop
=================

The static IR drop must stay within 3% of the supply (18.9 mV at 0.63 V) on
each rail at 1.25 times the peak functional power, and within the same limit in
shift with the activity of a shift simulation. Sign-off computes the drop at
the workload's own power, so its limit is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the limit is shared out between them:

==================  =============  ==========  ============================
Level               Limit          At 0.63 V   Measured from
==================  =============  ==========  ============================
``ftu_slice``       0.6%           3.8 mV      the slice's M5 supply pins
``ftu_top``         1.8%           11.3 mV     the bumps
whole unit          2.4%           15.1 mV
==================  =============  ==========  ============================

Where the workload's power is below the peak, the 2.4% at the workload is
looser than 3% at 1.25 times the peak. The project's own analysis at 1.25
times the peak power is then the binding one, and the grid is designed for it.

For IR analysis the SRAMs are counted at 2.0 mW per 256x128, 1.6 mW per
64x256 and 1.0 mW per 256x64 at one access per cycle, and at 0.05 mW each in
shift.

==================  ==========================  ==================
Level               SRAM power, one access      SRAM power, shift
                    per cycle
==================  ==========================  ==================
``ftu_slice``       22.4 mW                     0.60 mW
``ftu_top`` own     10.0 mW                     0.30 mW
whole unit          99.6 mW                     2.70 mW
==================  ==========================  ==================

The logic power is taken from the busiest 1,000 cycles of the workload,
simulated on the final netlists.

Current Budget
--------------

The top's grid is sized from the current that each region draws at 1.25
times the peak, at the slow corner's 0.63 V. Each slice's figure is its own
analysis. The top's regions sum the power of its own cells by position, with
the SRAMs at their specified power. The figures are those of the layouts of
runs W4 and W5.

====================  =========  =========  ===========  ==================
Region                Power      Current    Area         Current per
                                                         1,000 um2
====================  =========  =========  ===========  ==================
each slice            59.2 mW    94.0 mA    36,199 um2   2.60 mA
north band            28.4 mW    45.1 mA    15,349 um2   2.94 mA
channels              14.8 mW    23.4 mA    8,970 um2    2.61 mA
south band, cells     13.4 mW    21.2 mA    48,673 um2   0.84 mA with SRAMs
south band, SRAMs     12.5 mW    19.8 mA
whole top             305.9 mW   485.6 mA   217,786 um2
====================  =========  =========  ===========  ==================

The north band's densest 20 x 10 um spots draw 9.5 mA per 1,000 um2, 3.2
times its mean, under the input registers of the lanes.

The bumps stand on one array of 10 x 8 sites, 50 um apart in both
directions and centred on the die, with supply and ground alternating along
every row and column, so that no two bumps stand closer than 50 um. Each
rail has 40 bumps, and the nearest bump of the same rail stands 70.7 um away
on the diagonal. The corner site nearest the origin, at (30.636, 37.625) um,
is a supply bump. Each pad is 16 um square and feeds the two or three M9
straps of its rail that lie wholly under it, at their crossings with the
rail's M8 straps under the pad: 229 points for VDD and 196 for VSS, since
the 6 um M9 pitch does not divide the 50 um array. The points are the power
sources of both the sign-off configuration and the project's own analysis
(``signoff/ftu_top.bumps.toml``, written by ``make bumps``).

====================================  ==========
Bump current, 40 bumps a rail         1.25 x peak
====================================  ==========
mean over the die                     12.1 mA
over a slice                          13.0 mA
over the north band                   14.8 mA
====================================  ==========

Sign-off takes the workload's power at the typical corner (0.7 V) with its
own power figures, and read 424.3 mW for the unit in run W5 (123.4 mA a
slice, 606 mA in all, 15.2 mA a bump). That is more current than the 1.25
times case, against a limit of 12.6 mV, so the grid is checked against both.

Drop Allowances
~~~~~~~~~~~~~~~

The top's share of 1.8% is 11.3 mV. The solver of both analyses draws each
slice's current at the middle of each of its 65 pin straps, so the largest
current crosses the top's grid from a line across the middle of every slice
to the bumps. The allowances along that path and along the path to the north
band's cells are:

=============================  =======  =======  ==============================
Level                          Slice    North    Sized by
                               path     band
=============================  =======  =======  ==============================
bump pads, M9 and M8           4.5 mV   1.5 mV   current per bump, line current
V8 and V7                      0.3 mV   0.2 mV   cuts per crossing
M7                             1.5 mV   0.3 mV   current per M7 crossing
V6                             0.5 mV   0.2 mV   cuts per crossing
M6                             1.0 mV   0.5 mV   M7 pitch
V5 and the slice's pin strap   3.0 mV            distance from the pin middle
M5                                      2.0 mV   M5 and M6 pitch
M1 and M2 rails, M2 to M5               2.5 mV   M5 pitch, strongest cell
total                          10.8 mV  7.2 mV   of 11.3 mV
=============================  =======  =======  ==============================

The drops are estimated from the kit's sheet resistances (M1 1.27, M2 0.83,
M5 0.46, M6 0.38, M7 to M9 0.40 ohm a square) and cut resistances (V2 and V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm). A strap of r ohm a um with
a load of q a um, fed at points L apart, drops q r L^2 / 8 between them.

- Slice pins. A slice's 94.0 mA comes to 1.45 mA at the middle of each pin
  strap (0.12 um of M5, 3.86 ohm a um). A pair of 0.544 um M6 straps
  straddles the middle, so each rail's strap lies 0.308 um from it (1.19 ohm)
  and lands on the pin through 16 cuts (0.74 ohm): 2.8 mV. A pair of 0.288
  um straps would stand closer, but carries the current along the middle at
  twice the resistance.
- M6. The middle strap collects 0.376 mA a um (94.0 mA over 250 um). At
  0.70 ohm a um, 1.0 mV allows M7 crossings 5.5 um apart. M7 pairs stand
  every 5.0 um (0.82 mV). The 0.288 um pairs every 5.184 um on either side
  give the slice's own grid its feed points.
- V6. Each M7 crossing of the middle strap takes 1.88 mA through 49 cuts at
  a pitch of 0.078 um (0.17 ohm): 0.31 mV.
- M7. The crossing's current rises to the M8 pair that straddles the middle,
  whose edges lie 0.62 um from it, over about 0.9 um of M7. At 0.544 um (0.74
  ohm a um) that is 1.25 mV, and at 0.288 um it would be 2.4 mV.
- M8, M9 and bumps. M9 of 2.0 um every 6.0 um a rail (1.2 ohm a square
  along it) and M7 (3.7 ohm a square) carry the slice's line current in
  parallel, 0.9 ohm a square, and M8 of 2.0 um every 6.48 um a rail carries
  it across to the M9 straps, 3 um away at most (0.34 mV). Each rail's bumps
  stand in rows 50 um apart, but 100 um apart along a row, with the other
  rail's bumps between them, so the current also spreads along the rows,
  and each bump carries twice the current of an array of 80 bumps a rail.
  The one-dimensional estimate of a line current between rows, q r d1 d2 /
  (d1 + d2), gives 3.5 to 4.1 mV and does not show that spread. The term is
  therefore taken from the own analysis, whose top level reads 8.2 mV on VDD
  and 8.5 mV on VSS at SS at 1.25 times the peak (run O7), against 7.9 and
  5.9 mV on the earlier array.
- North band. Its densest spots (9.5 mA per 1,000 um2) load each 0.12 um M5
  strap with 34 uA a um over 3.6 um of width. Between the pin-side M6 pairs,
  10.8 um apart, that drops 1.9 mV. The M2 to M5 via stack at each rail
  crossing has 3, 2 and 2 cuts (20 ohm), and the rails 28 ohm a um. The
  strongest clock buffer (56 uA) midway between two straps drops 2.0 mV.
  With M5 every 10.8 um, as before, the band read 13.2 mV in a trial. Under
  the pin rows the top 2 um of rows reach only the pin-side pairs, 10.8 um
  apart, and hold the band's worst drop.

Grid
~~~~

=====  =========  ===============  =============================================
Layer  Width      Pitch, one rail  Where
=====  =========  ===============  =============================================
M1     0.018 um   0.54 um          rails of every row
M2     0.018 um   0.54 um          rails of every row
M5     0.12 um    3.6 um           bands and channels; clear of the slices, of
                                   the SRAMs' pin edges, and 2 um short of the
                                   edge under the north and south pin rows
M6     0.288 um   5.4 um           channels and south band; the north band has
                                   the pin-side pairs only, every 10.8 um
M6     0.544 um   one pair         over each slice, straddling its middle
M6     0.288 um   5.184 um         over each slice, on either side of the middle
M7     0.544 um   5.0 um           everywhere
M8     2.0 um     6.48 um          everywhere; a pair straddles the middle of
                                   each slice row, 1.62 um either side
M9     2.0 um     6.0 um           everywhere; a supply strap 1 um west of each
                                   supply bump's centre
=====  =========  ===============  =============================================

The pin placement keeps the north edge's M5 pins and the pass-through's M6
pins clear of one M5 pair (0.24 to 0.552 um past each multiple of 10.8 um)
and one M6 pair (0.369 to 1.041 um past each multiple). Those pairs are part
of the pattern above, and the grid leaves the north band's other M6 tracks to
the pass-through. M6 connects to M7 with cuts at a pitch of 0.078 um and M8
to M9 at 0.114 um, since the generator's default pitches break the kit's
spacing of V6 and V8. M7 and M8 are joined at every crossing.

Measured Drop
~~~~~~~~~~~~~

On the layout of run G2 the drops are:

=========================  =========  =========  =========  =========
Analysis                   Top VDD    Top VSS    Unit VDD   Unit VSS
=========================  =========  =========  =========  =========
own, 1.25 x peak           1.30%      0.97%      1.91%      1.65%
own, shift                 0.39%      0.36%      0.52%      0.49%
sign-off, workload         0.92%      1.13%
=========================  =========  =========  =========  =========

The own analysis finds its worst supply drop in the top row under a north pin
row (8.2 mV) and its worst ground drop at the middle of the upper slices
(6.1 mV). Sign-off's worst points are the slices' middles (6.45 mV and 7.9 mV
at 0.7 V), and the worst of the top's own cells read 0.75% and 0.62%. The slice's
own part, 0.61% and 0.68% at 1.25 times the peak, is over its 0.6% share at a
point inside the slice.

Own Analysis and Sign-Off Power
-------------------------------

The project's own IR analysis and the sign-off command's power check count
the slice's power differently. On the layouts of runs W4 and W5 (see
*Runs*, record I2) they compare as follows.

=====================  ===============================  ===============================
Item                   Own analysis                     Sign-off power check
=====================  ===============================  ===============================
Corner                 SS (0.63 V, 100 C) and FF        TT (0.7 V, 25 C)
                       (0.77 V, 0 C)
Activity window        busiest 1,000 cycles of the      whole workload run (4,785.7 ns)
                       workload (740.7 ns)
Slice copy             the busiest (``u_slice0``)       all four
Clock nets             simulated                        simulated
Cells                  25.0 mW at SS, 38.4 mW at FF     18.8 mW
SRAMs                  22.4 mW                          67.6 mW
Scale                  1.25                             1
Total                  59.2 mW at SS, 76.0 mW at FF     86.4 mW
=====================  ===============================  ===============================

The SRAM figures differ most. The kit's SRAM views put 3.77 mW on each SRAM,
mostly as internal power of the clock pin, which counts in every cycle
whether the SRAM is enabled or not. Sign-off adds the specified 2.0 or
1.6 mW to that, so its slice carries 45.2 mW from the views and 22.4 mW as
specified. The own analysis takes the specified figures alone, at one
access per cycle, which bounds every SRAM's rate. Both totals are estimates,
since their SRAM power is specified or taken from typical-only views.

The cells differ by window and corner. The workload loads its tables over
AXI for its first 3,200 cycles while the lanes are idle, so at TT the whole
run averages 18.6 mW of cells and the busiest 1,000 cycles 29.3 mW. The
whole-run figure agrees with sign-off's 18.8 mW, which checks the own
scripts' count of the logic. The top's own cells come to 46.9 mW at TT over
the whole run, against about 46 mW in sign-off once its four slices
(86.4 mW each) and six SRAMs (32.6 mW) are taken off its 424.3 mW.

The own analysis runs at both SS and FF, because the worst corner differs
by case. The cells draw the most current at FF, which binds in the slice and
in shift, while the specified SRAM power draws the most current at the
lowest supply, which binds in the top's functional case. TT lies below SS
in both parts.


SRAM Models
===========

The SRAMs are the kit's ``fakeram7_64x256``, ``fakeram_256x128`` and
``fakeram_256x64``, each behind a wrapper (``ftu_sram_64x256``,
``ftu_sram_256x128``, ``ftu_sram_256x64``) with the ports ``clk``,
``test_mode``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. All three are
single-port, with their pins on one edge on M4.

The kit ships no model of ``fakeram7_64x256``, and its models of the other two
OR the written data into the old word. The project therefore uses its own
models of all three. A cycle with the chip enable high either writes, which
replaces the word and leaves the read data unchanged, or reads, which updates
the read data at the clock edge. With the chip enable low the read data keeps
its value.

The kit gives only a typical timing view (218 ps clock-to-output, 50 ps setup
and hold). At SS and FF the constraints scale the SRAMs' cell delays as the
kit's own cells scale from TT. ``scripts/sram_derate.py`` reads the TT, SS and
FF views of every combinational cell of the three flavours that the design
uses (LVT, RVT and SLVT) and takes the ratio of each delay-table entry of 5 ps
or more at TT. The median ratio is 1.393 at SS and 0.755 at FF, and the middle
90% of the entries lie from 1.252 to 1.552 and from 0.682 to 0.835. Each
corner's derates are its median with 10% either side, and never less than
the 10% either side of the typical view that sign-off asks of a typical-only
view:

======  ============  ===========  ====================
Corner  Early         Late         Clock-to-output
======  ============  ===========  ====================
SS      0.90          1.53         196 to 334 ps
FF      0.68          1.10         148 to 240 ps
======  ============  ===========  ====================

The setup and hold constraints of the SRAM pins (50 ps in the typical view)
are scaled by the corner's late derate, the pessimistic side for both checks,
to 77 ps at SS and 55 ps at FF. The flow times both corners in one session and
takes 0.68 and 1.53 for the delays there, 1.53 for setup and 1.10 for hold.
Every timing and power figure that involves an SRAM is therefore an
estimate.


RTL Freeze
==========

RTL freeze is declared again with the batch-end change below. A later change
needs a reason from a report, a review or a failing test, and takes both
levels through the flow and the whole sign-off again. The last change before
the first freeze narrowed the slice's ``out_index`` to 32 bits a lane, because
sign-off's structure check found the upper 32 bits of each lane's 64-bit field
tied low (64 constant outputs). The top zero-extends the index into its 64-bit
lookup slot as before.

The rules for batch ends and empty lists in sections Distributor, Length
Entries, Credits, Packer, Length and Offset Queue and Latency, and the lookup
streams without ``lkp_last``, were changed after the first freeze. The reason
is the latency limit, which the latency check (``make latency``) found
exceeded at 38 cycles by a beat of eight one-element batches, because each
batch end took an issued cycle, an empty cycle after it and a beat of its own.
The RTL, the reference model and the testbench follow the changed rules.

The first layout of the changed top missed setup at the slow corner by 85.6 ps,
with 633 failing endpoints, on paths from ``dma_len_*`` through the shifting
descriptor and list queues to their entries, counts and ``dma_len_ready``, and
on the length queue's stored count, the entry credit counter, the check behind
``dma_ready`` and the entry builder's truncation. The queues (section
Distributor), the length queue's counts, the credit counters, that check and
the entry builder's read of its limits (section Length Entries) were then
rebuilt, and so was the output buffer's pause, in which ``lkp_ready`` now makes
only the last choice. No change moves a cycle at the ports, except that length
entries reach the length and offset queue one cycle later, which no rule of the
ports fixes.

The cell, flop and chain tables in this document are those of the first
freeze. In the layout of the rebuilt top, groups 0 to 3 hold 4,010, 2,533,
1,930 and 2,938 scanned flops, 11,411 in all. With 38 top chains, split 13,
8, 7 and 10 between the groups, the chains held 275 to 317 flops, 9.5% from
the unit's mean, over the limit of 5%. ``TOP_OWN_SCAN_CHAINS`` is therefore
40, which the stitching's rule splits 14, 9, 7 and 10, and ``scan_in`` and
``scan_out`` are 88 bits wide (*Brachium-FTU Interface*, section Scan Ports).
The top's chains then held 275 to 294 flops, within 3.9% of the unit's mean
but 6.9% apart, beyond 5% if balance is read as the longest chain against
the shortest, as the floorplan check reads it. Slice 1's second return stage
(68 flops) was therefore moved from group 3 to group 2, which leaves groups 0
to 3 with 4,010, 2,533, 1,998 and 2,870 flops and the unit's chains with 280
to 287 flops, 2.5% apart. Phase 0 carries 7,381 of the unit's 24,897 flops,
or 29.6%, within 30%. The timing of the final layout of this RTL is in the
project's run records.

The die and core of each level, from the slice's 62% starting utilization and
the 12 um channel limit, are given under Floorplan and Clocking.
