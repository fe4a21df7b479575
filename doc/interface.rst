Holme-IBP interface
===================

This document specifies what is seen at the ports of ``holme_ibp`` and in its ring and TAP registers. It is the reference for the
testbench, the reference model and chip integration. Cycle numbers count ``clk_core`` rising edges. A transfer on a valid/ready
port happens in cycle *n* when valid and ready are both high at the rising edge that ends cycle *n*; the request is then
"accepted in cycle *n*". Every ready and valid output comes straight from a register, gated only by the synchronized reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     -
     - core clock, 900 MHz in func and mbist, 100 MHz in shift and capture
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``fe_valid``
     - in
     - clk_core
     - a fetch request or a redirect is presented
   * - ``fe_ready``
     - out
     - clk_core
     - a lookup request can be accepted
   * - ``fe_redirect_ready``
     - out
     - clk_core
     - a redirect can be accepted
   * - ``fe_pc[47:2]``
     - in
     - clk_core
     - address of the branch that ends the fetch block (any address of the block for kind none)
   * - ``fe_kind[2:0]``
     - in
     - clk_core
     - kind of that branch, see `Branch kinds`_
   * - ``fe_redirect``
     - in
     - clk_core
     - the request is a redirect
   * - ``fe_ckpt[7:0]``
     - in
     - clk_core
     - redirect only: checkpoint to restore
   * - ``fe_record[4:0]``
     - in
     - clk_core
     - redirect only: record position to cut back to
   * - ``pr_valid``
     - out
     - clk_core
     - an answer is presented, for one cycle, with no back pressure
   * - ``pr_hit``
     - out
     - clk_core
     - a table entry provided ``pr_target``
   * - ``pr_target[47:2]``
     - out
     - clk_core
     - predicted target, zero without a hit
   * - ``pr_conf[1:0]``
     - out
     - clk_core
     - confidence of the provider, zero without a hit
   * - ``pr_ckpt[7:0]``
     - out
     - clk_core
     - checkpoint that holds the history after this request
   * - ``pr_record[4:0]``
     - out
     - clk_core
     - record of this request, or the next record position for a kind without a record
   * - ``rt_valid``
     - in
     - clk_core
     - a retired indirect branch is presented
   * - ``rt_ready``
     - out
     - clk_core
     - a retire can be accepted
   * - ``rt_record[4:0]``
     - in
     - clk_core
     - record of the retiring branch
   * - ``rt_target[47:2]``
     - in
     - clk_core
     - its resolved target
   * - ``pf_valid``
     - out
     - clk_core
     - a prefetch line is offered
   * - ``pf_ready``
     - in
     - clk_core
     - the instruction cache takes it
   * - ``pf_line[47:6]``
     - out
     - clk_core
     - 64-byte line address
   * - ``fill_in_valid``, ``fill_in_data[527:0]``
     - in
     - clk_core
     - L2-to-instruction-cache fill bus, west edge
   * - ``fill_out_valid``, ``fill_out_data[527:0]``
     - out
     - clk_core
     - the same bus two cycles later, east edge
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - in
     - ring_clk
     - register ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - ring_clk
     - register ring packet to the next node
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - IEEE 1149.1 test access port, ``trst_n`` asynchronous
   * - ``tdo``
     - out
     - tck
     - test data out, launched on the rising edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, low in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_core
     - scan chains, stitched in the layout, timed at the test clock in shift and capture and false in func and mbist;
       ``scan_out`` is tied low in the RTL

Branch kinds
------------

.. list-table::
   :header-rows: 1

   * - ``fe_kind``
     - Kind
     - Path history
     - Call stack
     - Checkpoint
     - Record
   * - 0
     - none
     - unchanged
     - unchanged
     - no
     - no
   * - 1
     - taken direct jump
     - shift
     - unchanged
     - yes
     - no
   * - 2
     - direct call
     - shift
     - push
     - yes
     - no
   * - 3
     - return
     - shift
     - pop
     - yes
     - no
   * - 4
     - indirect jump
     - shift
     - unchanged
     - yes
     - yes
   * - 5
     - indirect call
     - shift
     - push
     - yes
     - yes
   * - 6, 7
     - reserved, treated as none
     - unchanged
     - unchanged
     - no
     - no

Kinds 4 and 5 are the indirect kinds.

Lookup
------

A lookup is a request with ``fe_redirect`` low, accepted when ``fe_valid`` and ``fe_ready`` are high. Every lookup reads all ten
macros and, unless a redirect squashes it, is answered with ``pr_valid`` exactly four cycles after it was accepted. Answers come
in the order of acceptance. The first lookup accepted after ``fe_ready`` rises is answered like any other.

``fe_ready`` is low in the cycle after a retire is accepted, because the update takes the macros two cycles after the retire.
With one retire every eight cycles this gives seven lookups in eight cycles. ``fe_ready`` is also low while 31 records are
allocated, in the cycle after a redirect is accepted and while the redirect waits (see `Redirect`_), and during reset, the
initialization sweep and MBIST.

Answer fields:

- ``pr_hit``, ``pr_target`` and ``pr_conf`` come from the provider (see `Tables`_). Without a hit they are zero.
- ``pr_ckpt`` is the number of the checkpoint taken by this request, or, for a request that takes none, of the newest checkpoint
  taken before it. Checkpoint numbers count from 0 after reset and wrap at 256, so after reset and before the first checkpoint
  ``pr_ckpt`` is 255.
- ``pr_record`` is the record allocated to this request (indirect kinds), or, for other kinds, the record position that the
  next indirect request will take.

A lookup of any kind is predicted. Only indirect kinds take a record and can send a prefetch.

History
-------

The speculative history is updated in order of acceptance, by every lookup and redirect that is not squashed, according to its
kind. It has two parts, both zero after reset:

- the path history ``P[63:0]``, bit 0 newest. A shift makes it ``{P[61:0], fe_pc[3:2] ^ fe_pc[5:4]}``.
- the call stack, sixteen 10-bit entries ``E0`` (innermost) to ``E15``. A push moves every entry one place outward, dropping
  ``E15``, and sets ``E0`` to ``fold(fe_pc[47:2], 10)``, a hash of the call's own address, which stands for its return address. A
  pop moves every entry one place
  inward and sets ``E15`` to zero. Entries beyond the live depth are zero, so a pop of an empty stack changes nothing.

``fold(x, w)`` splits ``x`` into ``w``-bit chunks from bit 0 upward, pads the last chunk with zeros, and XORs the chunks.
``K`` is the call stack as one vector with ``E0`` in bits 9:0, ``E1`` in bits 19:10, and so on.

Tables
------

Five tables of 256 sets and two ways each, one macro a way, in the order base (table 0), T1, T2, T3 and T4. Macro numbers 0 to 9
are table 0 way 0, table 0 way 1, T1 way 0, and so on to T4 way 1.

Each 64-bit word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:50
     - tag, 0 for an empty entry
   * - 49:4
     - target[47:2]
   * - 3:2
     - confidence, 0 to 3
   * - 1
     - useful
   * - 0
     - parity, so that the XOR of all 64 bits is 0

With ``A = fe_pc[47:2]``, the index and tag of table *t* are:

.. list-table::
   :header-rows: 1

   * - Table
     - Path bits ``H``
     - Call entries ``C``
     - Index (8 bits)
     - Tag (14 bits)
   * - base
     - none
     - none
     - ``fold(A, 8)``
     - ``nz(fold(A[45:8], 14))``
   * - T1
     - ``P[7:0]``
     - ``K[19:0]``
     - ``fold(A,8) ^ fold(H,8) ^ fold(C,8)``
     - ``nz(fold(A,14) ^ fold(H,14) ^ (fold(H,13) << 1) ^ fold(C,14))``
   * - T2
     - ``P[15:0]``
     - ``K[39:0]``
     - as T1
     - as T1
   * - T3
     - ``P[31:0]``
     - ``K[79:0]``
     - as T1
     - as T1
   * - T4
     - ``P[63:0]``
     - ``K[159:0]``
     - as T1
     - as T1

``nz(g)`` is ``g``, or 1 where ``g`` is 0, so no lookup or allocation uses tag 0. ``fold(H,13) << 1`` is a 14-bit value with bit 0
clear. The history used is the one before the request's own update.

A way hits when its tag equals the table's tag, the tag is not 0 and the parity is right. A way whose parity is wrong reads as a
miss, whatever its tag, and the lookup counts one parity error if any of its ten words has bad parity. Where both ways of a table
hit, way 0 is taken. The provider is the hit in the highest-numbered table, and the alternate is the hit in the next lower table
that hits, the base included. Where nothing hits there is no provider, and the answer has ``pr_hit`` low.

Timing of table reads
~~~~~~~~~~~~~~~~~~~~~

A lookup presents its address to the macros in its P1 cycle, the cycle after it was accepted, and is answered three cycles
later. A redirect reads them in its own P1 cycle, two cycles
after it was accepted or later (see `Redirect`_). The update of a retire accepted in cycle *t* writes the macros in cycle *t* + 2.
A read in cycle *t* + 3 or later sees the write, and a read in cycle *t* + 1 or earlier does not. No read happens in cycle *t* + 2,
also after a retire that is dropped.

Redirect
--------

A redirect is a request with ``fe_redirect`` high, accepted when ``fe_valid`` and ``fe_redirect_ready`` are high.
``fe_redirect_ready`` ignores the record count, so a full record queue never blocks the redirect that frees it. It is low in the
cycle after a redirect is accepted, while a redirect waits, and during reset, the sweep and MBIST.

The redirect re-presents the mispredicted block B with its resolved kind in ``fe_kind`` and its branch address in ``fe_pc``.

- ``fe_ckpt`` is ``pr_ckpt`` of the request before B in program order, so it names the history before B.
- ``fe_record`` is ``pr_record`` of B's own answer.

For a redirect accepted in cycle *r*:

1. The requests whose P1 cycle was *r* - 1 or *r* are squashed: the lookups accepted in cycles *r* - 2 and *r* - 1, or an
   earlier redirect that read the macros in one of those cycles. They give no answer, write no checkpoint or record and send no
   prefetch, and their history updates are undone by the restore. Every request whose P1 cycle was *r* - 2 or earlier is
   answered as usual, in cycle *r* + 1 or earlier.
2. In cycle *r* + 1 the history is restored from checkpoint ``fe_ckpt``, and every checkpoint newer than it is dropped. If
   ``fe_ckpt`` is not held (overwritten, dropped, or never taken), the reset history is restored, every checkpoint is dropped,
   and the lost-checkpoint counter is incremented. Either way the next checkpoint number becomes ``fe_ckpt`` + 1 (mod 256).
3. In the same cycle the record queue is cut back to ``fe_record``: where ``fe_record`` lies within the allocated positions
   (its distance from the oldest allocated record, mod 32, is at most the number allocated), every record from ``fe_record`` on is
   freed. Otherwise nothing is freed and the bad-cut counter is incremented. A retire accepted in cycle *r* is applied first.
4. B is then looked up on the restored history, as a lookup of its resolved kind. It updates the history, takes a checkpoint if
   its kind is not none, and takes a record if its kind is indirect. If it needs a record and 31 are allocated, it waits until a
   retire frees one, and then its P1 cycle is three cycles after that retire was accepted. It also waits for any cycle in which
   an update holds the macros. Its P1 cycle is the first cycle from *r* + 2
   on in which it has its record and the macros are free.
5. The redirect is answered three cycles after its P1 cycle (five cycles after acceptance when it does not wait), with
   ``pr_hit`` low, ``pr_target`` and ``pr_conf`` zero, and its new ``pr_ckpt`` and ``pr_record``. No lookup is accepted between
   the redirect and its P1 cycle, so the redirect's answer is the next answer after cycle *r* + 1.

The core must present a redirect only in or after the cycle in which B's answer and the answer of the request before B were
presented, and must retire B only after the answer to B's last redirect.

Checkpoints
~~~~~~~~~~~

Every lookup or redirect whose kind is not none takes the next checkpoint number when its P1 cycle begins and writes the history
after its own update into the store at the end of its P3 cycle. The store holds the newest ``CKPT_DEPTH`` checkpoints written and
not dropped. It wraps without waiting for retire, so a checkpoint is lost after ``CKPT_DEPTH`` newer ones have been written.
Numbers are eight bits wide, so a checkpoint number stays unambiguous while the core keeps fewer than 256 - ``CKPT_DEPTH``
requests between a request and the redirect that names its checkpoint. ``CKPT_DEPTH`` is 24.

Retire and update
-----------------

A retire is accepted when ``rt_valid`` and ``rt_ready`` are high. ``rt_ready`` is low in the cycle after a retire is accepted, so
lookups get at least every second cycle under a burst of retires. It is also low during reset, the sweep and MBIST.

Records are allocated in order at positions 0 to 31 and wrap. A lookup of an indirect kind allocates its record in the cycle it
is accepted, and a redirect of an indirect kind in its P1 cycle. At most 31 are allocated at once, so a position is never
ambiguous. A record is live from the cycle of its lookup's answer until it is retired or cut, so a retire may be presented in the answer's own cycle. A retire whose ``rt_record`` is not
the oldest allocated record, or whose record is not yet live, is accepted and dropped, and the bad-retire counter is
incremented. Otherwise the record is freed and the update below is made. A retire frees its record in the cycle in which it is
accepted.

A record holds, from its lookup: the index and tag of each table, whether there was a provider, the provider's table, way,
confidence and useful bit, the useful bits of all ten ways read, the predicted target, whether the alternate's target differed
from the provider's (true when there was no alternate), and a stale bit.

With ``T = rt_target``, the branch is mispredicted when there was no provider or the predicted target differs from ``T``.

Provider update, when there was a provider and the record is not stale. The provider's word is rewritten whole, with the record's
tag and:

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Confidence
     - Useful
   * - predicted right
     - unchanged
     - plus one, saturating at 3
     - set if the alternate differed, else unchanged
   * - mispredicted, confidence above 0
     - unchanged
     - minus one
     - unchanged
   * - mispredicted, confidence 0
     - ``T``
     - 0
     - unchanged

Misprediction counters. Each tagged table has a 4-bit saturating counter. A retire whose provider is in that table adds one when
mispredicted and subtracts one when right.

Allocation, on a misprediction, when allocation is enabled (``CONTROL.allocate``) and the provider's confidence was not 3:

1. The eligible tables are the tagged tables above the provider's table (all four with no provider, or with the base as
   provider).
2. A table whose misprediction counter is at or above ``CONTROL.throttle`` is skipped, and its counter is decremented by one. If
   any table is skipped the throttled counter is incremented once.
3. The lowest remaining table with a way whose useful bit (from the record) is clear takes the allocation, in way 0 if its bit is
   clear, else way 1. Its blocked count is cleared.
4. If none has such a way, each remaining table's 4-bit blocked count is incremented, saturating at 15. When useful aging is
   enabled (``CONTROL.aging``) and a remaining table's blocked count is at or above ``CONTROL.blocked``, the lowest such table
   takes the allocation in the way given by bit 0 of its index, and its blocked count is cleared. Otherwise the blocked-allocation
   counter is incremented and nothing is allocated. The counter is also incremented when no table remains.
5. The allocated word is ``{tag, T, confidence 0, useful 0}`` with the table's tag from the record. The allocation counter is
   incremented.

Base allocation. When there was no provider at all, and allocation is enabled, the base entry at the record's base index is
written with ``{base tag, T, 0, 0}``, in way 0 if its useful bit is clear, else way 1.

An update writes every macro it touches in its one cycle. Every word written has correct parity, unless ``CONTROL.parity_invert``
is set, in which case the parity bit of every word written by an update is inverted.

Stale records. A write of a new entry by allocation (tagged or base) in table *t*, way *w*, set *s* marks stale every record
whose provider is that entry. This includes the records of lookups and redirects that read the macros in cycle *t* + 1 or earlier
for a retire accepted in cycle *t*, even where their record is written later. A stale record updates no provider word, and still
counts as mispredicted or right, and still allocates.

Where a provider update and another update meet on one entry, the later retire's word wins, since each rewrites the whole word.

Prefetch
--------

For every answered lookup of an indirect kind whose provider's confidence is 0 or 1, and which has an alternate whose target lies
in another 64-byte line than the provider's, the alternate's line (target bits 47:6) is a prefetch candidate, when prefetch is
enabled (``CONTROL.prefetch``). With ``CONTROL.prefetch_conf0_only`` set, a provider of confidence 1 makes no candidate, and
only confidence 0 does. A redirect makes no candidate. Candidates are taken in order of their lookups:

1. A candidate equal to one of the last 16 lines queued is dropped and the filtered counter is incremented. The filter remembers a
   line from the moment it is queued, not when it is sent.
2. Otherwise, if four lines wait in the queue, the candidate is dropped and the queue-full counter is incremented. A line that
   leaves in the cycle in which the candidate is taken still counts among the four.
3. Otherwise it is queued and enters the filter, replacing the oldest of the 16.

``pf_valid`` is high while the queue holds a line, with the oldest in ``pf_line``. A line leaves when ``pf_ready`` is high, and
the sent counter is incremented. A candidate from a lookup answered in cycle *n* is offered from cycle *n* + 1 at the earliest and
from *n* + 3 at the latest when the queue was empty.

Fill bus
--------

``fill_out_valid`` and ``fill_out_data`` equal ``fill_in_valid`` and ``fill_in_data`` two ``clk_core`` cycles earlier, in every
state of every reset and mode. The stages have no reset and no enable.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_n``
     - Asserted at once, released on the second ``clk_core`` edge after ``rst_n`` rises. ``fe_ready``, ``fe_redirect_ready``,
       ``rt_ready``, ``pr_valid`` and ``pf_valid`` go low as ``rst_n`` falls. History, checkpoints, records, pipeline, prefetch
       queue and filter, misprediction and blocked counts and the event counters are cleared, and a running MBIST stops. After
       release the sweep runs, then the readies rise.
     - The fill bus passes as usual. The ring node keeps working and keeps its registers, among them the ``clk_core`` copies of
       ``CONTROL`` and of the snapshot. A ``CONTROL`` write taken during the reset reaches the core copy as at any other time,
       so after the reset the block acts on the value that ``CONTROL`` reads. A snapshot requested before or during the reset
       completes after it (see `Snapshots`_). The TAP keeps its state. If ``MBIST_CTRL.start`` is still set, MBIST starts
       again after the reset.
   * - ``ring_rst_n``
     - Asserted at once, released on the second ``ring_clk`` edge. It must stay asserted over at least two ``ring_clk`` rising
       edges while ``clk_core`` runs. ``ring_out_valid`` is low and packets arriving meanwhile are lost. ``CONTROL`` returns to
       its reset value, a pending snapshot request is taken down without a snapshot, and the ``COUNT`` registers read zero
       until the next snapshot (see `Snapshots`_).
     - The ``clk_core`` copies of ``CONTROL`` and of the snapshot take the ring reset through a two-flop synchronizer in
       ``clk_core``, which asserts and releases it on ``clk_core`` edges. The core copy of ``CONTROL`` takes the reset value,
       and the snapshot is cleared, at the third or fourth ``clk_core`` edge after ``ring_rst_n`` falls. Prediction goes on.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset at once, with ``IDCODE`` in the instruction register and ``MBIST_CTRL.start`` clear.
       At power-up it must be asserted, or held low.
     - A running MBIST stops, the sweep runs, then the readies rise. The status reads zero at the next run.

While ``test_mode`` is high the reset synchronizers are bypassed and the resets follow ``rst_n`` and ``ring_rst_n`` directly,
except that the ``clk_core`` copies of ``CONTROL`` and of the snapshot then follow ``rst_n``, so that no ``ring_clk`` port
reaches a ``clk_core`` register at the test clock.

Initialization sweep
--------------------

After ``rst_n`` is released and after MBIST ends, every set of every macro is written with zero, one set a cycle, in 256 cycles.
``fe_ready``, ``fe_redirect_ready`` and ``rt_ready`` are low throughout and rise in the cycle after the last write. A zero word is
an empty entry with good parity.

Register ring
-------------

The ring runs on ``ring_clk``. A packet passes the node in one cycle. A packet with ``ring_in_valid`` high whose
``ring_in_addr[15:8]`` is ``0x1C`` and whose ``ring_in_addr[7:0]`` names a register below is taken: a write stores
``ring_in_data`` into a writable register, a read replaces the data with the register's value, and either leaves with
``ring_out_ack`` set. Writes to read-only registers are ignored and acknowledged. Every other packet leaves unchanged.
Addresses count 32-bit registers. Unused bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Register
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x1B1D0001``
   * - 0x01
     - ``CONTROL``
     - RW
     - bit 0 ``allocate`` (reset 1), bit 1 ``prefetch`` (1), bit 2 ``aging`` (1), bit 3 ``parity_invert`` (0), bits 7:4
       ``throttle`` (12), bits 11:8 ``blocked`` (8), bit 12 ``prefetch_conf0_only`` (0, from release 1.3). Reset value
       ``0x0000_08C7``
   * - 0x02
     - ``SNAPSHOT``
     - RW
     - a write of any value requests a snapshot of the event counters. Bit 0 reads 1 while a request is pending
   * - 0x10 to 0x1E
     - ``COUNT0`` to ``COUNT14``
     - RO
     - the event counters as of the last completed snapshot

``CONTROL`` reaches ``clk_core`` through a synchronized toggle, within 8 ``clk_core`` cycles plus 4 ``ring_clk`` cycles after the
write packet leaves the node, and all of its bits change in the same ``clk_core`` cycle. This holds while ``rst_n`` is asserted
too, since the core copy takes only the ring reset. The core copy is loaded only from ``CONTROL`` as it stands when the toggle
arrives, and a write changes both in the same ``ring_clk`` edge. A lookup answered in cycle *n*
(``pr_valid`` high) follows the core copy held in cycle *n* - 1. So every lookup answered before the write packet leaves the
node follows the old value, every lookup answered more than 9 ``clk_core`` cycles plus 4 ``ring_clk`` cycles after it follows
the new value, and the lookups answered in between change over once, in the order of their answers.

Event counters, 32 bits, wrapping, in ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - 0
     - lookups accepted, squashed ones included
   * - 1
     - answers to lookups with ``pr_hit`` high
   * - 2
     - retires accepted and applied
   * - 3
     - applied retires that were mispredicted
   * - 4
     - tagged allocations
   * - 5
     - allocations blocked by useful bits
   * - 6
     - allocations with a table skipped by its misprediction counter
   * - 7
     - lookups that read a word with bad parity, squashed ones included. A redirect's read is not counted
   * - 8
     - redirects accepted
   * - 9
     - redirects whose checkpoint was not held
   * - 10
     - retires dropped (not the oldest record, or not live)
   * - 11
     - prefetch lines sent
   * - 12
     - prefetch candidates dropped by the filter
   * - 13
     - prefetch candidates dropped on a full queue
   * - 14
     - redirects whose record cut was outside the allocated positions

Snapshots
~~~~~~~~~

A ``SNAPSHOT`` write that is taken while ``SNAPSHOT`` reads 0 raises a request, and ``SNAPSHOT`` reads 1 from the next
``ring_clk`` cycle until the request has ended. A write that is taken while it reads 1 has no effect. The request crosses to
``clk_core``, which copies all counters in one cycle as the request arrives and again as its end arrives, and ``COUNT`` returns
the second copy. A ``COUNT`` read while ``SNAPSHOT`` reads 1 returns zero. Cycles are counted in ``ring_clk`` from the cycle *n*
in which the write packet is at the node's input:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - ``SNAPSHOT`` reads 1
     - *n* + 1 to *n* + 5, at least
   * - counters first copied
     - at a ``clk_core`` edge in cycle *n* + 1
   * - counters copied for ``COUNT``
     - at a ``clk_core`` edge in cycle *n* + 4, or *n* + 5 where a synchronizer resolves late
   * - ``SNAPSHOT`` reads 0 again
     - from *n* + 6, *n* + 7 or *n* + 8, the later two where a synchronizer resolves late

No reset raises a request, so ``SNAPSHOT`` reads 1 only after a write. Through the resets a request behaves as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - request standing while ``rst_n`` is asserted
     - No copy is made while the core reset is asserted. A request raised by a write during the reset, or standing when
       ``rst_n`` falls before its first copy, keeps ``SNAPSHOT`` at 1 through the reset. With *R* the ``ring_clk`` cycle in
       which the core reset is released (the second ``clk_core`` edge after ``rst_n`` rises), the first copy is made in
       *R* or *R* + 1 and the copy for ``COUNT`` in *R* + 3 or *R* + 4, each one cycle later where a synchronizer resolves
       late. ``SNAPSHOT`` reads 1 through *R* + 4 and reads 0 again from *R* + 5 or *R* + 6, and by *R* + 8 at the latest.
       ``COUNT`` returns counters copied after the release. A request whose first copy was made before ``rst_n`` fell ends
       within the cycles of the table above, and ``COUNT`` then returns that first copy, the second copy where it was made
       before ``rst_n`` fell, or counters copied after the release.
   * - ``COUNT`` read during ``rst_n``
     - The core reset leaves the copy alone, so ``COUNT`` returns the last copy before, during and after the reset. A copy
       whose ``clk_core`` edge meets the fall of ``rst_n`` is undefined until the next snapshot, because the reset is
       asserted asynchronously.
   * - ``ring_rst_n`` while a request is pending
     - The ring reset takes the request down at its first ``ring_clk`` edge and clears the copy. Its ``clk_core`` synchronizer
       clears any copy made as the end of the request crosses and holds the copy clear until after it, because
       ``ring_rst_n`` stays asserted over two ``ring_clk`` edges, so ``COUNT`` reads zero until the next snapshot. ``SNAPSHOT`` can read 1 in the
       first 3 cycles after the ring reset is released, while the acknowledge returns, and a write taken then has no effect.
   * - both resets
     - As for the ring reset alone: the request ends without a copy and ``COUNT`` reads zero until the next snapshot.
   * - first cycle after a reset
     - A ``SNAPSHOT`` write follows the rules above. A ``COUNT`` read returns zero while ``SNAPSHOT`` reads 1, zero after
       ``ring_rst_n`` until the next copy, and otherwise the last copy.

Test access port
----------------

An IEEE 1149.1 controller with a 4-bit instruction register, which captures ``0b0001``. ``tdo`` comes from a register clocked on
the rising edge of ``tck`` and is low outside the Shift-IR and Shift-DR states. Test-Logic-Reset, whether reached through
``trst_n`` or through five ``tck`` cycles with ``tms`` high, loads ``IDCODE`` and clears ``MBIST_CTRL.start``. Reached through
``tms``, it loads ``IDCODE`` and clears ``start`` at the first rising edge of ``tck`` in that state. The falling-edge retiming that the standard asks
at a device pin is done by the chip-level TAP, since this TAP sits on the core's internal TAP chain. The block has no boundary
register, so every code not listed selects ``BYPASS``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32
     - ``0x1B1D0001``, captured in Capture-DR
   * - 0x8
     - ``MBIST_CTRL``
     - 1
     - ``start``. Capture-DR loads its value, Update-DR sets it
   * - 0x9
     - ``MBIST_STATUS``
     - 24
     - read only: bit 0 ``done``, bits 10:1 ``fail`` per macro, bits 18:11 first failing address, bits 22:19 first failing
       macro, bit 23 ``running``
   * - 0xF
     - ``BYPASS``
     - 1
     - captures 0

MBIST
-----

Setting ``start`` runs MBIST. The request crosses into ``clk_core`` through a two-flop synchronizer. From the cycle after it
arrives, ``fe_ready`` and ``fe_redirect_ready`` are low. When no lookup or redirect is in flight, ``rt_ready`` goes low too, and
once the last update has written, the engine takes all ten macros. It runs March C- on all of them in parallel, one operation a
cycle, in 2,560 cycles:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

0 and 1 are the all-zero and all-one words. Each read is compared per macro. A mismatch sets that macro's ``fail`` bit, and the
first mismatch (the lowest macro number where several fail together) sets the failing address and macro. ``done`` is set at the
end, and ``running`` is high from the start of the drain until ``done``. The status clears when ``start`` is set again, and holds
otherwise. When ``start`` is cleared the sweep runs and the block returns to normal operation with its history, checkpoints and
records as they were. The status reaches ``tck`` through synchronizers, so it is read after ``done`` has been seen.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - lookup and update on one set
     - They never use the macros in one cycle. The read-before-write order is given in `Timing of table reads`_.
   * - allocation over a live record's provider, then that record's retire
     - The record is stale, so its retire writes nothing to the entry.
   * - allocation while a lookup of the entry is in flight
     - The lookup's record is written stale.
   * - two retires update one entry
     - The later retire's word stands.
   * - redirect and retire in one cycle
     - Both are accepted. The retire is applied first, and the redirect's lookup reads after the update.
   * - redirect naming a lost checkpoint
     - Reset history, all checkpoints dropped, counted.
   * - redirect cut outside the allocated records
     - No record freed, counted. Records taken by the lookups that the redirect squashed stay allocated and never become live,
       so retire stops at the first of them. The core must not present such a cut. Only a reset of ``rst_n`` recovers.
   * - retire of a record that is not the oldest or not live
     - Dropped and counted.
   * - 31 records allocated
     - ``fe_ready`` low. Redirects are still accepted.
   * - redirect that needs a record with 31 allocated after its cut
     - Waits until a retire frees one.
   * - prefetch candidate equal to a queued or recently queued line
     - Dropped, counted.
   * - MBIST started during traffic
     - Requests already accepted finish and are answered, then the engine runs.
   * - reset of one domain during traffic
     - See `Reset`_.
