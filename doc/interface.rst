BOLIDE-VCU interface
====================

BOLIDE-VCU sits between the socket link layer, the home pipeline, the memory
controller and the APB configuration bus of one home agent slice. This guide
gives what you see at its ports and registers: transfer rules, message and word
formats, the register map, and the outcome wherever two requests meet on one
address or resource. The timing budgets of each interface are in the
constraints guide (BOLIDE-VCU constraints).

Every port has a register beside it. All ports but the APB and test ports
belong to ``clk_core``. All resets are synchronous and active low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.0 GHz (10 ns in scan shift)
   * - ``clk_apb``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core domain reset, synchronized inside the block
   * - ``rst_apb_n``
     - in
     - 1
     - APB domain reset, synchronized inside the block
   * - ``link_valid``
     - in
     - 1
     - A link message is present on ``link_data`` this cycle
   * - ``link_data``
     - in
     - 128
     - Link message (see `Link messages`_)
   * - ``link_credit``
     - out
     - 1
     - One pulse returns one intake buffer credit to the link
   * - ``link_rst_n``
     - out
     - 1
     - Synchronized core reset for the link intake channel
   * - ``viral_active``
     - out
     - 1
     - Any viral flag or any failed socket is set
   * - ``viral_sockets``
     - out
     - 8
     - Viral flag of each socket
   * - ``viral_failed``
     - out
     - 8
     - Failed-socket mask
   * - ``hp_req_valid``
     - in
     - 1
     - Home pipeline request valid
   * - ``hp_req_data``
     - in
     - 128
     - Home pipeline request (see `Home pipeline requests`_)
   * - ``hp_req_ready``
     - out
     - 1
     - The block accepts a request this cycle
   * - ``hp_rsp_valid``
     - out
     - 1
     - Response valid
   * - ``hp_rsp_data``
     - out
     - 128
     - Response (see `Responses`_)
   * - ``hp_rsp_ready``
     - in
     - 1
     - The home pipeline accepts a response this cycle
   * - ``hp_rst_n``
     - out
     - 1
     - Synchronized core reset for the home pipeline slice
   * - ``poison_valid``
     - out
     - 1
     - A poison write is present on ``poison_data``
   * - ``poison_data``
     - out
     - 64
     - Poison write (see `Poison writes`_)
   * - ``poison_credit``
     - in
     - 1
     - One pulse grants one poison write credit
   * - ``poison_rst_n``
     - out
     - 1
     - Synchronized core reset for the memory controller's poison channel
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control, on ``clk_apb``
   * - ``apb_paddr``
     - in
     - 12
     - APB byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - APB read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - The access ends this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - The access ends with an error and had no effect
   * - ``test_mode``
     - in
     - 1
     - Scan mode: bypasses the reset synchronizers
   * - ``test_se``
     - in
     - 1
     - Scan shift enable; also the clock gates' test enable
   * - ``test_mbist``
     - in
     - 1
     - Run BIST after the core reset ends
   * - ``test_si``, ``test_so``
     - in, out
     - 16
     - Scan chain inputs and outputs (15 chains on ``clk_core``, chain 15 on ``clk_apb``)
   * - ``test_mbist_done``, ``test_mbist_fail``
     - out
     - 1
     - Result of the last BIST pass

Handshakes
----------

Link intake
~~~~~~~~~~~

The link sends a message by holding ``link_valid`` high for one cycle with the
message on ``link_data``. It may send only while it holds a credit, and each
message uses one. The block owns 16 intake buffer entries. It returns a credit
with a one-cycle pulse on ``link_credit`` each time a message leaves the
buffer, at most one per cycle. A message that arrives with no credit
outstanding is outside the contract.

After a core reset the link holds no credits. The block returns all 16, one per
cycle, when its initialization sweep has finished.

Home pipeline ports
~~~~~~~~~~~~~~~~~~~

Both home pipeline ports use valid and ready. A transfer takes place at every
rising edge of ``clk_core`` at which valid and ready are both high. Valid must
not wait for ready, and data is held while valid is high and ready low.
``hp_req_ready`` is low during a core reset and the initialization sweep that
follows it, and while BIST runs.

The home pipeline must accept responses whether or not its own request is
being accepted. A tracker allocation is accepted only when a response queue
slot is free for the response that it may need. In release 3.0 each accepted
allocation holds one slot from its transfer to its pending-map write, and
``hp_req_ready`` is high only while a slot is free beyond those held, so it
falls while ``hp_rsp_ready`` is low and the queue fills. In release 3.0
``hp_req_ready`` also stays low while a directory write that names a failed
owner waits for room in the poison path: it is low from the edge after the one
at which the write starts to wait until the edge after the one at which it
stops. The block also takes no request behind a directory write that waits for
its bank's home register: ``hp_req_ready`` is low in the cycle after an edge
that leaves such a write at the head of the request buffer, so an allocation
never waits inside the block behind it, and writes to one bank go in every
second cycle, as the bank takes them. In releases 1.0 to 2.2 the port goes on
taking requests while such a write waits, until one waits behind a write to
the same bank, and an allocation taken there reaches the pending map only when
poison credits return. In every release the memory controller must grant
poison credits whatever the home pipeline does.

Poison port
~~~~~~~~~~~

The memory controller grants a credit with a one-cycle pulse on
``poison_credit``. The block sends one poison write per credit by holding
``poison_valid`` high for one cycle. The controller may hold at most 16 granted
but unused credits. The block's credit counter is zero while ``poison_rst_n``
is low, and every pulse from the first cycle after ``poison_rst_n`` rises is
counted. ``poison_credit`` is registered at the port, so to sustain one poison
write per cycle the controller must keep at least three credits in its loop
when it returns each credit in the cycle after the write.

Channel resets
~~~~~~~~~~~~~~

``link_rst_n``, ``hp_rst_n`` and ``poison_rst_n`` follow the block's own
synchronized core reset one cycle later, each driven from one register. The link
intake channel, the home pipeline slice and the memory controller's poison
channel must be held in reset by them. A partner therefore holds no credits and
has no request or snoop outstanding while the block is in reset. The block's
counters are released one cycle before its partners, so every credit pulse
after a channel reset rises is counted, and no credit pulse leaves while a
channel reset is low. The home pipeline slice also drops
its outstanding snoops and remote-ownership state in this reset. Its requesters
recover as after any home agent reset, and that recovery is outside this block.

Link messages
-------------

Bits 127:124 of ``link_data`` give the type. Fields not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Type
     - Code
     - Fields
   * - Snoop response
     - ``4'h1``
     - ``[123:116]`` tracker entry, ``[115:113]`` responding socket,
       ``[112:0]`` payload, forwarded unchanged
   * - Failure
     - ``4'h2``
     - ``[115:113]`` failed socket
   * - Viral
     - ``4'h3``
     - ``[115:113]`` socket that raised viral
   * - Any other
     - 
     - Dropped. Sets ``ERR_STATUS.link_bad`` and returns its credit.

A message leaves the intake buffer into the intake stage register (edge L) when
the stage can take it. A snoop response needs a free response queue slot. A
failure or viral message always leaves at once. Messages leave the buffer in
order, so a failure or viral message waits behind a snoop response that waits
for a slot. In the cycle after L the message is decoded and acted on.

* A snoop response reads and clears its socket's live pending bit of its
  tracker entry. If the bit was set, the response is forwarded. If it was
  already clear, the walk has answered that socket, so the response is dropped
  and ``CNT_RSP_DROPPED`` counts it. In release 3.0 a response that reached
  ``link_valid`` before the edge that carries out a ``FAIL_CLR`` that removes
  its socket from the mask, and leaves the buffer after that edge, is dropped
  and counted whatever its bit, because it answers a snoop that the walk has
  already answered. A ``FAIL_CLR`` that names a socket not in the mask changes
  nothing, and that socket's buffered responses are forwarded.
* A failure message adds its socket to the failed-socket mask and starts a
  walk, or extends a running one (see `Walks`_).
* A viral message sets the socket's viral flag.

Home pipeline requests
----------------------

Bits 127:124 of ``hp_req_data`` give the operation. Fields not listed are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Operation
     - Code
     - Fields
   * - Directory write
     - ``4'h1``
     - ``[123:121]`` bank, and ``[102]`` as bank bit 3 when ``WALK_LANES``
       is 10, ``[120:113]`` index, ``[112:111]`` state, ``[110:103]`` owner
       vector, ``[46:0]`` line address
   * - Tracker allocation
     - ``4'h2``
     - ``[123:116]`` tracker entry, ``[115:104]`` transaction ID,
       ``[103:101]`` requester socket, ``[100:93]`` pending vector,
       ``[39:0]`` line address
   * - Any other
     - 
     - Accepted and dropped. Sets ``ERR_STATUS.hp_bad``.

A directory entry is addressed by bank and index (``WALK_LANES`` banks of 256
entries). A write whose bank field is ``WALK_LANES`` or more is dropped and sets
``ERR_STATUS.hp_bad``. Releases 1.0 to 2.2 read only ``[123:121]``, which
addresses every bank once only at 6 or 8 lanes. Its state is ``2'b00`` invalid, ``2'b01`` valid or ``2'b10``
poisoned. A write of state ``2'b11`` is stored as invalid and sets
``ERR_STATUS.hp_bad``.

A tracker entry is numbered 0 to 255. Bit 7 selects the tracker lane and bits
6:0 the record in it. The home pipeline allocates an entry only when every
pending bit of its previous snoop has been answered. An allocation's pending
bits are live within eight cycles of its transfer, so a snoop response must not
reach ``link_valid`` earlier than eight cycles after the transfer of the
allocation that it answers. Release 3.0 keeps this bound also while responses
are held back, which releases 1.0 to 2.2 do not. The round trip of a real snoop
is far longer. A response that arrives while an accepted allocation of its entry has not yet
reached the pending map waits in the intake buffer until it has.

Directory write
~~~~~~~~~~~~~~~

The owner vector is compared with the failed-socket mask in the cycle in which
the bank arbiter grants the write. If the state is valid and an owner has
failed, the entry is stored poisoned and a poison write with source 1 is sent
for it. Otherwise the entry is stored as written. The word is stored with
SEC-DED check bits.

Tracker allocation
~~~~~~~~~~~~~~~~~~

Pending bits of sockets that are in the failed-socket mask in the cycle of the
allocation's map write are removed before the write. If any were removed, one
synthesized response of kind allocation answers exactly those sockets. The
remaining bits become the entry's live pending bits, and the record is written
to its tracker bank.

Responses
---------

Bits 127:124 of ``hp_rsp_data`` give the kind.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Kind
     - Code
     - Fields
   * - Forwarded
     - ``4'h1``
     - ``[123:0]`` as received on ``link_data``
   * - Synthesized by the walk
     - ``4'h2``
     - ``[123:116]`` tracker entry, ``[112:105]`` answered sockets,
       ``[104:93]`` transaction ID, ``[92:90]`` requester socket,
       ``[39:0]`` line address, other bits zero
   * - Synthesized at allocation
     - ``4'h3``
     - As kind ``4'h2``

A synthesized response answers every socket of its vector for that snoop. Each
pending (snoop, socket) pair is answered exactly once, by one forwarded or one
synthesized response. The order of responses between different tracker
entries is free. For one entry, a forwarded response leaves before any
synthesized response that was decided after it.

Poison writes
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[46:0]``
     - Line address of the poisoned entry
   * - ``[54:47]``
     - Owner vector of the entry
   * - ``[62:55]``
     - Directory index
   * - ``[63]``
     - Source: 0 for a walk hit, 1 for a home pipeline write that named a
       failed owner

Walks
-----

A walk starts when the failed-socket mask gains a socket. Each directory lane
reads one entry of its bank per cycle, and each tracker lane one record per
cycle. The walk ends when every directory entry and every tracker record has
been examined once since the last change of the mask. A failure message during
a walk therefore extends it to 256 directory indices after that change.

A directory entry hits when its state is valid and its owner vector meets the
mask. A hit is rewritten poisoned with the same owner vector and address, and
produces one poison write with source 0. A poisoned entry is never poisoned
again. A word with a single-bit error is corrected and counted in
``CNT_CORR``. A word with an uncorrectable error is never rewritten and sends
no poison write. It is counted in ``CNT_UNCORR``, sets
``ERR_STATUS.dir_uncorr`` and goes to ``ERR_LOG`` as section Error log
describes.

A tracker record is orphaned when its live pending bits meet the mask. The walk
clears those bits and sends one synthesized response of kind walk that answers
them.

Each directory lane holds its hits until the poison port takes them. Between
a lane's compare and the port, a hit can wait in the lane's five-entry hit
FIFO, in the gather register of its pair of lanes, in the 16-entry poison queue,
or leave on a poison credit that the block holds. A lane reads an entry only
while its hit FIFO has room for the result, so when all of these are full the
lane stops with entries left to examine, and the walk waits for poison credits.

``STATUS.walk_busy`` means that a walk runs or is pending: some lane still has
entries or records to examine since the last change of the mask, or has reads
and write-backs in flight. Count ``clk_core`` rising edges, and take a pulse to
be at the edge at which a register clocked by ``clk_core`` samples it high. The
bit is set at
the edge after the one at which the link intake takes a failure message that
gains the mask (one edge before that message's credit pulse on
``link_credit``), or at the edge after the one that carries out a ``FAIL_SET``
write that gains it. The first walk read follows two edges later, and the last
one ``SWEEP_CYCLES`` minus one edges after the first. The bit falls at the
fourth edge after the last walk read, and ``CNT_SWEEPS`` counts the walk at the
edge after that. A read of ``STATUS`` carried out at an edge up to and including
the fall sees the bit set. A walk deferred by BIST starts after the
initialization sweep that follows BIST.

A gain of the mask whose edge that sets the bit comes at or before the edge at
which the bit would fall extends the running walk. The bit stays set, the last
walk read comes no sooner than 256 directory reads after the new change, and
``SWEEP_CYCLES`` still counts from the first walk read of the walk's first start.
A gain after the bit has fallen starts a new walk, measured from its own first
read. ``SWEEP_CYCLES`` therefore belongs to the last start that found the bit
clear. Every start is followed by at least 256 walk reads, so the bit falls no
sooner than 261 edges after the last start, and a start within 261 edges of the
one before always extends the walk.

A walk that starts from an idle block begins at index 0 of every bank and
record 0 of both tracker lanes. When the response queue is empty, the
synthesized response of a tracker record is in the ``hp_rsp`` output register
five edges after the edge that registered the record's read grant. So a failure message that reaches an idle block with
tracker entry 0 pending on that socket produces its synthesized response on
``hp_rsp_valid`` at most 12 cycles after its ``link_valid`` cycle.

Meeting on one address or resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Response and walk, same entry and socket, same cycle
     - The response wins and is forwarded. The walk leaves that socket out of
       its synthesized response, and sends none if no socket remains.
   * - Response after the walk cleared its bit
     - Dropped and counted in ``CNT_RSP_DROPPED``.
   * - Allocation and walk on one tracker entry
     - An allocation written while the entry is in flight in its tracker lane
       replaces the in-flight record and live bits, so the walk answers only
       from the new snoop.
   * - Allocation and mask change
     - The mask of the map write's cycle decides. Bits of sockets that fail
       later are answered by the walk, which examines every record once after
       the change.
   * - Home directory write and walk read, same index
     - A write granted while the index is in flight before its compare replaces
       the in-flight copy, so the walk decides on the new data. A write granted
       after the compare cancels the pending write-back, and the home
       pipeline's word stays stored. The poison write of the old line is sent.
   * - Home directory write and mask change
     - The mask of the grant cycle decides. A write granted before the change
       is examined by the walk that the change starts.
   * - Home directory writes and walk reads, one bank
     - Walk write-backs go first, then home writes and walk reads take turns,
       so neither starves.
   * - BIST and traffic
     - BIST starts only while the block is idle (see ``STATUS.idle``), and is
       refused with PSLVERR otherwise. ``hp_req_ready`` falls at the second edge
       after the one that carries out the BIST start, and every request taken
       before then is carried out, before BIST or after it and its
       initialization sweep. In releases 1.0 to 2.2 an allocation transferred
       one or four edges before the start can be lost. While BIST runs,
       ``hp_req_ready`` is low.
       Link messages are still taken. Failure messages set the mask, and their
       walk runs after BIST and the initialization sweep that follows it.
   * - APB access and core reset
     - An access made while the core is in reset, or in flight when the core
       enters reset, ends with PSLVERR, returns zero and is never carried out.
   * - Two APB writes to one register
     - Carried out in bus order.

Resets
------

A reset of one domain leaves the other running.

A core reset clears the failed-socket mask, the viral flags, the counters, the
error log, the BIST result, every queue and the pending map. It holds the
partners in reset through the channel reset outputs. After it ends, the block
runs its initialization sweep, which writes every directory entry invalid and
every tracker record invalid in 256 cycles, then raises ``hp_req_ready`` and,
from the next cycle, returns its 16 link credits one per cycle. If ``test_mbist`` is high when the core reset ends, BIST
runs first with the solid background.

An APB reset ends any access in progress and leaves every core register as it
is. An access made in the first cycle after ``rst_apb_n`` rises completes
normally.

An APB access in flight when either domain enters reset is never carried out
later. An access made while only the core is in reset ends with PSLVERR within
eight ``clk_apb`` cycles, however short the core reset. The APB side learns
that the core reset has ended through the crossing, so an access made in the
first cycles after ``rst_core_n`` rises can also end with PSLVERR and no
effect (see APB accesses and the core clock below). Retry such an access. An
access that the core has already carried out when its reset begins can end
normally, and the reset then undoes its effect.

APB accesses and the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register access is carried out in the core domain, at one rising edge of
``clk_core``. In simulation without delays that edge follows from the two clocks
alone. Count ``clk_apb`` rising edges from the one that samples the setup phase
(``apb_psel`` high, ``apb_penable`` low), which starts the access phase. The
next ``clk_apb`` rising edge sends the request into the core domain, and the
core carries out the access at the fourth ``clk_core`` rising edge after that
edge. A read returns the register as it was just before that edge, and a
read-and-clear clears its counter at it. In the cycle after an APB reset the
APB side takes the setup phase only at the third ``clk_apb`` rising edge after
``rst_apb_n`` rises, so the request then leaves at the fourth. With delays,
allow one ``clk_core`` edge either way.

The rule holds only while no ``clk_apb`` edge coincides with a ``clk_core``
edge, where the order of the two would decide. The testbench places its APB
clock so that this never happens (BOLIDE-VCU testbench, section Time base).

Around a core reset, count ``clk_apb`` cycles from the edge that starts the
access phase to the fall and to the rise of ``rst_core_n``, and let t be the
``clk_core`` period in ``clk_apb`` cycles (0.1 at 1.0 ns, 0.0833 at 0.833 ns).
The following table gives the outcome in simulation without delays, with
``test_mode`` low. In the two windows marked either, both outcomes are correct.
A refused access has no effect, so a refused read-and-clear clears nothing and
its events appear at the next read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access phase starts
     - Outcome
   * - More than 1 + 2t cycles before ``rst_core_n`` falls
     - Carried out
   * - From 1 + 2t to 1 + t cycles before the fall
     - Either
   * - From 1 + t cycles before the fall until 2 + 3t cycles after the rise
       or 5 + 3t cycles after the fall, whichever is later
     - Refused with PSLVERR
   * - After that, until 2 + 4t cycles after the rise or 5 + 4t cycles after
       the fall, whichever is later
     - Either
   * - Later
     - Carried out

The bounds come from the crossing. The core side of the APB crossing sees the
reset two to three ``clk_core`` cycles after the fall, through the reset
synchronizer (two stages) and the reset register, and raises its reset flag at
the next edge. An access before the fall ends normally only if the core side
loads its answer (one edge after the carry-out edge) before it sees the reset,
which gives the first two rows. The reset flag crosses to the APB side through a
two-stage synchronizer. From then on the APB side refuses accesses itself and
acknowledges the flag at the next edge, and the acknowledgement returns through
a two-stage synchronizer in the core domain. The flag falls at the later of the
edge after the acknowledgement arrives and the fourth ``clk_core`` edge after
the rise, and the APB side refuses until its synchronizer and the register after
it have both seen the flag fall. After a reset shorter than about three
``clk_apb`` cycles the acknowledgement decides, which ends the refusals 5 + 3t
to 5 + 4t cycles after the fall, whatever the reset's length. After a longer
reset the rise decides. Each either window is one ``clk_core`` cycle wide,
because the phase of ``clk_core`` against the fall or the rise decides within
it. The testbench measured the outcome at every ``clk_apb`` cycle around core
resets of 0.27 to 8 cycles at 0.833, 0.9 and 1.0 ns, and every outcome lies in
this table (BOLIDE-VCU testbench, section Release 2.2).

The table holds for a core reset that falls after the previous one's last
either window has ended, with the APB side out of reset. A core reset that falls
while the core side still sees the previous acknowledgement asks for a second
one, and its refusals last longer than the table gives. In scan mode
(``test_mode`` high) the reset synchronizer is bypassed, so every bound comes 2t
sooner. With delays, each synchronizer can take one more cycle of its own clock.

Registers
---------

Addresses are byte offsets. Bits that the table does not name read as zero,
and writes to them are ignored. ``FAIL_SET`` and ``FAIL_CLR`` both read back the
failed mask. An access that ends with PSLVERR returns zero. Reads of undefined
addresses and writes to
read-only registers end with PSLVERR and have no effect, and so do writes to
undefined addresses. A core reset returns every register but ``ID`` and
``CONFIG`` to zero, ``INJECT`` and the ``BIST_CTRL`` background included. Counters are 16 bits and saturate at
``16'hffff``. In release 1.0 only a core reset clears them. Release 1.1 adds
a read-and-clear alias of each counter at its offset plus ``0x040`` (see
Counters below). ``CNT_SYNTH`` counts
synthesized responses of both kinds, and a walk extended by later failures
counts once in ``CNT_SWEEPS``. A corrected word that is not a hit is not
written back.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``[31:16]`` ``16'h5643``, ``[15:8]`` release, ``[7:0]`` revision.
       ``32'h5643_0100`` in release 1.0, ``32'h5643_0101`` in releases 1.1
       and 2.0 (release 2.0 is a new layout of release 1.1's function), and
       ``32'h5643_0202`` in release 2.2
   * - ``0x004``
     - ``CONFIG``
     - RO
     - ``[7:0]`` directory lanes, ``[15:8]`` tracker lanes (2),
       ``[31:16]`` directory entries
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[0]`` init_busy, ``[1]`` walk_busy, ``[2]`` bist_busy, ``[3]`` idle
       (no initialization, walk or BIST, no live pending bit, every queue and
       the intake buffer empty), ``[15:8]`` failed mask, ``[23:16]`` viral
       flags
   * - ``0x00C``
     - ``FAIL_SET``
     - RW1S
     - ``[7:0]`` failed mask; writing a one adds that socket as a failure
       message would
   * - ``0x010``
     - ``FAIL_CLR``
     - W1C
     - ``[7:0]`` failed mask; writing a one removes that socket, and a one for
       a socket that is not in the mask has no effect. Refused with
       PSLVERR while ``STATUS.walk_busy`` or ``STATUS.init_busy`` is set, a
       walk deferred by BIST included. Clear a socket only when no message
       that it sent before it failed can still arrive on ``link_valid``,
       because a late response would otherwise be taken as an answer from a
       live socket
   * - ``0x014``
     - ``VIRAL``
     - W1C
     - ``[7:0]`` viral flags. A viral message whose credit pulse comes two or
       more edges after the edge that carries out the clear sets the flag
       again
   * - ``0x018``
     - ``ERR_STATUS``
     - W1C
     - ``[0]`` dir_corr, ``[1]`` dir_uncorr, ``[2]`` link_bad, ``[3]`` hp_bad,
       and in release 2.2 ``[4]`` dir_uncorr_over (see Error log). In
       release 2.2 a write of a one to ``[1]`` also arms ``ERR_LOG``
   * - ``0x01C``
     - ``ERR_LOG``
     - RO
     - ``[3:0]`` bank (``[2:0]`` in releases 1.0 to 2.2), ``[15:8]`` index,
       ``[31]`` valid. The last
       uncorrectable word in releases 1.0 to 2.0, the first since the log
       was armed in release 2.2 (see Error log)
   * - ``0x020``
     - ``CNT_CORR``
     - RO
     - Corrected single-bit errors
   * - ``0x024``
     - ``CNT_UNCORR``
     - RO
     - Uncorrectable words found by walks
   * - ``0x028``
     - ``CNT_RSP_DROPPED``
     - RO
     - Snoop responses dropped because their bit was clear
   * - ``0x02C``
     - ``CNT_POISON``
     - RO
     - Poison writes sent
   * - ``0x030``
     - ``CNT_SYNTH``
     - RO
     - Synthesized responses sent
   * - ``0x034``
     - ``CNT_SWEEPS``
     - RO
     - Walks completed
   * - ``0x038``
     - ``SWEEP_CYCLES``
     - RO
     - ``[15:0]`` cycles from the first to the last walk read of the last
       completed walk, both included (saturating). A walk with no hits reads
       256. Write-backs of hits take read slots, so a walk with hits reads
       more. A walk with one hit in every bank reads 257 or 258 cycles
   * - ``0x040``
     - ``INJECT``
     - RW
     - ``[5:0]`` bit A, ``[13:8]`` bit B, ``[16]`` flip A, ``[17]`` flip B,
       ``[18]`` armed. While armed, the next directory write that the block
       passes to its bank after the arming write is carried out (a write
       transferred before it that still waits for its bank takes it) is
       stored with the chosen bits of its 64-bit word inverted, and armed
       clears. A bit chosen as both A and B is inverted once.
   * - ``0x050``
     - ``BIST_CTRL``
     - RW
     - ``[0]`` start (reads 0), ``[6:4]`` background. Writing start is refused
       with PSLVERR unless ``STATUS.idle`` is set, and so is a write of
       background 7
   * - ``0x054``
     - ``BIST_STATUS``
     - RO
     - ``[0]`` running, ``[1]`` done, ``[2]`` fail, ``[27:16]`` failing
       macros (bits 0 to 7 directory banks 0 to 7, 8 and 9 the tracker banks,
       10 and 11 directory banks 8 and 9). Releases 1.0 to 2.2 give
       ``[25:16]`` in the order of the lanes, which matches this only at 8
       lanes
   * - ``0x060``
     - ``CNT_CORR_RC``
     - RC
     - Release 1.1. ``CNT_CORR``, cleared by the read
   * - ``0x064``
     - ``CNT_UNCORR_RC``
     - RC
     - Release 1.1. ``CNT_UNCORR``, cleared by the read
   * - ``0x068``
     - ``CNT_RSP_DROPPED_RC``
     - RC
     - Release 1.1. ``CNT_RSP_DROPPED``, cleared by the read
   * - ``0x06C``
     - ``CNT_POISON_RC``
     - RC
     - Release 1.1. ``CNT_POISON``, cleared by the read
   * - ``0x070``
     - ``CNT_SYNTH_RC``
     - RC
     - Release 1.1. ``CNT_SYNTH``, cleared by the read
   * - ``0x074``
     - ``CNT_SWEEPS_RC``
     - RC
     - Release 1.1. ``CNT_SWEEPS``, cleared by the read

Error log
~~~~~~~~~

``ERR_LOG`` gives the bank and index of an uncorrectable word that a walk
found. When one walk cycle finds uncorrectable words in several banks, the
word of the lowest bank is the one that the log can take, in every release.

In releases 1.0 to 2.0 the log takes a word in every cycle that finds one, so
it holds the last, and ``ERR_LOG.valid`` stays set until a core reset.

In release 2.2 the log holds the first word found since it was armed. A core
reset arms it, and so does a write of a one to ``ERR_STATUS[1]``
(dir_uncorr), which clears dir_uncorr as before and clears ``ERR_LOG.valid``.
While valid is set, the log keeps its word, and every uncorrectable word that
it does not take sets ``ERR_STATUS[4]`` (dir_uncorr_over). Writing a one to
``ERR_STATUS[4]`` clears it. Every word is counted in ``CNT_UNCORR`` and its
read-and-clear alias and sets dir_uncorr, whether logged or not.

For each cycle in which a walk finds words, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - ``ERR_LOG``
     - dir_uncorr_over
   * - One word, valid clear
     - Takes the word, valid set
     - Unchanged
   * - Several words, valid clear
     - Takes the lowest bank's word
     - Set
   * - Words while valid is set
     - Unchanged
     - Set
   * - Words in the cycle of an arming write, valid set or clear
     - Takes the lowest bank's word, valid set
     - Set only if there were several words
   * - Words in the cycle of a write that clears dir_uncorr_over
     - As the rows above
     - Set if the rows above set it, else cleared

An event in the cycle of a write that clears its bit wins, as for every
``ERR_STATUS`` bit, so a word in the cycle of the arming write is logged, and
an overflow in the cycle of the clear of dir_uncorr_over sets it again. A
write that both arms the log and clears dir_uncorr_over (``32'h12``) follows
both rows.

While valid is clear, the bank and index fields are not a logged word. After
a core reset they read zero. After an arming write with no word in its cycle,
they read the bank and index of the lowest bank's word of the last cycle
before that write in which a walk found an uncorrectable word, or zero if none
was found since the core reset.

The log, dir_uncorr, dir_uncorr_over and ``CNT_UNCORR`` take a walk's word at
one ``clk_core`` rising edge. Count edges as in section Walks, and let E be
the edge that carries out a ``FAIL_SET`` write that starts a walk on an idle
block with no hits and no home pipeline writes. The word at index k of any
bank then takes effect at edge E + 8 + k. A read carried out at that edge
returns the registers as they were before the word, and a read at the next
edge sees it. An arming write or a clear of dir_uncorr_over carried out at
that edge is in the word's cycle, one carried out an edge earlier comes before
the word, and one carried out an edge later comes after it.

Counters
~~~~~~~~

Each counter adds its events once a cycle, at the point that the following
table gives, and holds at ``16'hffff``. A plain read returns the value that the
counter held at the start of the cycle in which the core carries out the read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counting point
   * - ``CNT_CORR``
     - The cycle after the walk's ECC decode of a word with one corrected bit,
       up to eight words a cycle, one for each lane
   * - ``CNT_UNCORR``
     - The cycle after the walk's ECC decode of an uncorrectable word, up to
       eight words a cycle, one for each lane. This is the edge at which
       ``ERR_STATUS`` and ``ERR_LOG`` take the word (section Error log),
       whether the log takes it or not
   * - ``CNT_RSP_DROPPED``
     - The cycle after the link intake finds a snoop response whose pending bit
       is clear. Past the 16 credits of the initialization this is the edge of
       that message's credit pulse on ``link_credit``
   * - ``CNT_POISON``
     - The cycle in which the poison write is sent on the poison port
       (``poison_valid`` high)
   * - ``CNT_SYNTH``
     - The cycle in which a synthesized response is written into the response
       queue, up to two a cycle. This is not the cycle in which it leaves at
       ``hp_rsp``: while ``hp_rsp_ready`` is low, ``CNT_SYNTH`` leads the
       responses seen at the port by the responses still queued
   * - ``CNT_SWEEPS``
     - The edge after ``STATUS.walk_busy`` falls, once a walk, however many
       failures extended it

In release 1.1 a read of a counter's alias (``0x060`` to ``0x074``) returns the
counter's value and clears it in the core cycle in which the read is carried
out. The events of that cycle are counted after the clear, so the counter then
holds that cycle's increment. Over any sequence of alias reads, the values
read plus a final plain read add up to the events counted, so no event is lost
or counted twice. A read at saturation returns ``16'hffff`` and clears the
counter, and the events that saturation dropped are lost as before.

A write to an alias is refused with PSLVERR and has no effect, as a write to
any read-only register. An alias read that ends with PSLVERR has cleared
nothing. The aliases follow the reset rules above: an alias read made while
the core is in reset, or in flight when the core enters reset, ends with
PSLVERR and clears nothing, and an alias read in the first cycle after either
reset ends completes normally, or, after a core reset, may end with PSLVERR
and no effect as any other access.

An APB reset that comes after the core has carried out an alias read, but
before ``apb_pready``, discards the answer, and the counter stays cleared. The
events of that read are lost to software. Avoid an APB reset while an alias
read is in flight, or read the plain offset first when the value matters.

BIST
----

BIST runs March AB, the 22-operation test of "A Unique March Test Algorithm for
the Wide Spread of Realistic Memory Faults in SRAMs" (section 4), on all ten
macros in parallel:
⇕(w1) ⇓(r1,w0,r0,w0,r0) ⇓(r0,w1,r1,w1,r1) ⇑(r1,w0,r0,w0,r0) ⇑(r0,w1,r1,w1,r1)
⇕(r1). A 0 is the chosen background and a 1 its complement. The 128-word
macros skip the upper half of the address range.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Background
     - 64-bit word for 0
   * - 0
     - ``64'h0000_0000_0000_0000`` (solid)
   * - 1
     - ``64'h5555_5555_5555_5555``
   * - 2
     - ``64'h3333_3333_3333_3333``
   * - 3
     - ``64'h0f0f_0f0f_0f0f_0f0f``
   * - 4
     - ``64'h00ff_00ff_00ff_00ff``
   * - 5
     - ``64'h0000_ffff_0000_ffff``
   * - 6
     - ``64'h0000_0000_ffff_ffff``

The solid background never puts two bits of one word at different values, so
it does not sensitize coupling faults between bits of one word. Run a pass
with each other background to cover them. After BIST the initialization sweep
runs, so the directory, tracker records and pending map are as after a core
reset, while the failed mask, viral flags, counters and every other register
are kept.
``test_mbist_done`` and ``test_mbist_fail`` copy ``BIST_STATUS.done`` and
``BIST_STATUS.fail``.

Throughput figures
------------------

``sweep_clean_cycles`` counts the cycles from the first walk read of a sweep
with no hits to its last walk read, both included, with no other traffic. Its
goal is 256. Walk reads are not visible at the ports, so the block measures
it in ``SWEEP_CYCLES``, and the testbench reads that register.

``sweep_full_cycles`` counts the cycles from the first to the last poison write
of a sweep in which every entry hits, both included, with every poison credit
returned in the next cycle. Its goal is one cycle for each directory entry.
