BOLIDE-VCU specification
========================

BOLIDE-VCU is the viral and poison containment unit of one home agent slice.
It keeps the slice's directory of remote-owned lines and its table of
outstanding snoops. When a socket fails, the block sweeps both, sends a poison
write for every line that the failed socket owned, and answers with a
synthesized response every snoop that the failed socket will never answer. It
is one flat block (``bolide_vcu``) on ASAP7 at 1.0 GHz, with about 50,000
instances and ten SRAM macros at the planned size, and its power grid is fed
only from its own bumps.

What you see at the ports and registers, including the outcome wherever two
requests meet, is given in BOLIDE-VCU interface. This specification gives the
design that produces it.

Function and data flow
----------------------

Messages from the link layer arrive on the north edge and pass through a
16-entry intake buffer into the intake stage register. A snoop response reads
and clears its socket's bit in the pending map and is forwarded through the
response queue to the home pipeline on the west edge. A failure message adds
its socket to the failed-socket mask and starts or extends a walk. A viral
message sets that socket's viral flag, which leaves on the viral wires. The
home pipeline writes directory entries and allocates tracker entries over its
request port on the west edge.

During a walk, each directory lane reads one entry of its own bank per cycle,
checks and corrects it, and compares its owner vector with the mask. A hit is
rewritten as poisoned in the same bank and queued as a 64-bit poison write,
which leaves on the south edge against the memory controller's credits. Each
of the two tracker lanes reads one record per cycle. A record whose live
pending bits include a failed socket is an orphaned snoop, and it produces one
synthesized response on the west edge. APB on the east edge reaches control,
status, error injection and BIST.

The live pending bits are kept in flip-flops (the pending map, 256 entries of 8
bits), because a response must read and clear its bit in the cycle after its
input register, at one response per cycle. Two single-port macros cannot serve
that read-modify-write beside allocations and the walk. The tracker macros
keep the rest of each record, with the pending vector as it was allocated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Link intake
     - ``vcu_link_intake``
     - Input register, decode, 16-entry intake buffer, credit return
   * - Walk control
     - ``vcu_walk_ctrl``
     - Failed-socket mask, sweep sequencing and extension, initialization
       sweep
   * - Directory lane (``WALK_LANES``)
     - ``vcu_dir_lane``
     - Bank arbiter, macro, read register, SEC-DED check and correction, hit
       compare, write-back, hit FIFO
   * - Tracker lane (2)
     - ``vcu_trk_lane``
     - Bank arbiter, macro, record read, replacement of in-flight records,
       orphan detection
   * - Pending map
     - ``vcu_pending_map``
     - 256 x 8 live pending bits in flip-flops
   * - Race window
     - ``vcu_race_window``
     - Compares each incoming response with every in-flight tracker walk entry
   * - Response queue
     - ``vcu_rsp_queue``
     - Merges forwarded and synthesized responses, 16 entries, drives ``hp_rsp``
   * - Poison gather and queue
     - ``vcu_poison_queue``
     - Pairwise lane gather, round-robin arbiter, 16-entry queue, credit counter
   * - Home pipeline request
     - ``vcu_hp_req``
     - Request register, decode, mask check, ECC encode, routing to banks
   * - Viral
     - ``vcu_viral``
     - Viral and failed flags of each socket, viral wires
   * - APB and registers
     - ``vcu_apb``, ``vcu_regs``
     - APB slave on ``clk_apb``, handshake crossing, register file on
       ``clk_core``
   * - Memory BIST
     - ``vcu_mbist``
     - March AB on all ten macros in parallel
   * - Wrappers
     - ``vcu_sram_256x64``, ``vcu_sram_128x64``, ``vcu_clock_gate``,
       ``vcu_sync``
     - Macros, clock gates and synchronizers

Pipeline
--------

Each lane reaches its macro through a bank arbiter. The grant is registered
next to the macro, so every macro input pin is driven by a flip-flop. The macro
samples the address at the read edge R, and its read data is registered at R+1
with no logic between the macro pin and the flip-flop. Cycle counts start at
the grant edge G, which is R-1.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Directory lane
     - Tracker lane
   * - G
     - Grant registered at the macro inputs
     - Grant registered at the macro inputs
   * - R
     - Macro samples the read address
     - Macro samples the read address
   * - R+1
     - Read register
     - Read register
   * - R+2
     - Syndrome registered. A home write granted at G+1 or G+2 replaces the
       in-flight copy
     - Live bits ANDed with the mask, race result applied, orphan bits cleared
       in the map
   * - R+3
     - Correction and hit compare end in the write-back request register and
       the hit FIFO write. A home write granted at G+3 or G+4 cancels the
       write-back
     - Synthesized response written to the response queue
   * - R+4
     - Write-back granted
     - Response in the ``hp_rsp`` output register

A tracker read thus reaches the ``hp_rsp`` output register at R+4, five edges
after G, which meets the specification's bound of five cycles without
contention. No spare stage is left, so the response queue passes an entry to
its output register in one cycle when it is empty. Nothing after G stalls. A tracker read is granted only when a response
queue slot is reserved for every tracker read in flight, and a directory read
only when hit FIFO room is reserved for every directory read in flight. Poison
writes have no latency bound and are paced by the poison port.

A directory hit waits for the poison port in at most four places. Each lane
has a five-entry hit FIFO, and a read takes one of its five credits until the
compare shows a miss. Each pair of lanes has one gather register, which takes
the head of one of its two FIFOs at a time. The poison queue holds 16 writes,
and a write leaves only on a credit that the memory controller has granted,
of which the block counts up to 31. So with four credits granted, one lane can
hold 26 hits between its compare and the port, and a lane with more hits to
find stops reading until credits return.

Each incoming message is registered in the intake stage at edge L. In the cycle
after L, a response is decoded, compared with every in-flight tracker walk
entry (those between R+1 and R+2 in both tracker lanes), and its bit in the
pending map is read and cleared. This cycle is fixed and carries the whole path,
estimated at about 790 of 1,000 ps at SS. The outcome of each race is given in
BOLIDE-VCU interface, section "Meeting on one address or resource".

Each directory bank has one access per cycle. The arbiter serves BIST first
(exclusive while it runs), then walk write-backs, then takes home pipeline
writes and walk reads in turn, so neither starves. The owner vector of a home
pipeline write is compared with the mask in the cycle in which the arbiter
grants the write. A write that names a failed owner is stored poisoned and
produces a poison write, so no line owned by a failed socket escapes, even when
the mask changes while the write waits. A write granted while its index is in
flight before the compare replaces the in-flight copy. One granted after the
compare cancels that index's write-back.

A tracker allocation is checked against the mask in the cycle of its pending
map write. Bits of failed sockets are removed before the write and answered by
one synthesized response from the allocation path alone, so the walk never
sees them. An allocation written to an entry that is in flight in its tracker
lane replaces the in-flight record and live bits.

A failure message during a walk adds its socket to the mask, and the walk
continues until every entry has been examined once under the new mask, that is
256 indices after the last change. A poisoned entry is never poisoned again. A
word with an uncorrectable error is never re-encoded, because its owner and
address cannot be trusted. It is logged and counted as BOLIDE-VCU interface,
section "Walks", describes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Instance
     - Macro
     - Count
     - Contents
   * - ``u_lane[i].u_bank``
     - ``fakeram_256x64``
     - ``WALK_LANES`` (8)
     - Directory words, 256 per bank
   * - ``u_trk[i].u_bank``
     - ``fakeram7_128x64``
     - 2
     - Tracker records, 128 per bank

A directory word holds 57 payload bits and 7 check bits. The payload is the
state (2 bits), the owner vector of the eight sockets (8 bits) and the line
address (47 bits), 2 + 8 + 47 = 57 bits. The check bits form an extended
Hamming (64,57) code, six Hamming parity bits and one overall parity bit,
57 + 7 = 64 bits. Any single-bit error, check bits included, is corrected and
any double-bit error is detected. The all-zero word is a correct code word
for an invalid entry.
The payload fields keep the positions that they have in a poison write.

.. list-table:: Directory word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[46:0]``
     - Line address
   * - ``[54:47]``
     - Owner vector
   * - ``[56:55]``
     - State, encoded as in BOLIDE-VCU interface, section "Home pipeline
       requests"
   * - ``[62:57]``
     - Hamming parity bits
   * - ``[63]``
     - Overall parity of bits 62:0

A tracker record holds the line address (40 bits), the transaction ID (12
bits), the requester socket (3 bits), the pending vector as allocated (8 bits)
and a valid bit, 40 + 12 + 3 + 8 + 1 = 64 bits. It fills the word, so the
tracker records carry no check bits.

.. list-table:: Tracker record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[39:0]``
     - Line address
   * - ``[51:40]``
     - Transaction ID
   * - ``[54:52]``
     - Requester socket
   * - ``[62:55]``
     - Pending vector as allocated
   * - ``[63]``
     - Valid

The kit's model of ``fakeram7_128x64`` is an empty stub and its model of
``fakeram_256x64`` ORs written data into the word, so the project keeps its own
behavioural model of each macro. The kit's model drives X on ``rd_out``
whenever ``ce_in`` is low, so read data is used only in the cycle after a read.
The macros have only a typical Liberty view. Their timing carries a 10% derate,
and every figure that rests on them is an estimate. Their inputs need about
50 ps of hold at every corner, so each input pin gets room for hold buffers.

Throughput
----------

The throughput figures ``sweep_clean_cycles`` and ``sweep_full_cycles`` are
defined in BOLIDE-VCU interface, section "Throughput figures". Their goals
follow from the lanes.

A sweep with no hits takes 256 cycles, because every lane reads one entry of
its own 256-word bank per cycle and no write-back takes a slot. The tracker
lanes finish their 128 records each within that time. The figure does not
depend on ``WALK_LANES``.

In a sweep in which every entry hits, each hit's write-back takes a read slot
of its single-port bank, so a lane needs 512 cycles for its 256 entries. Eight
lanes then make four hits a cycle. The poison port sends one write a cycle, so
it paces the sweep at one cycle per directory entry, 2,048 cycles at the
planned size, and the lanes wait for hit FIFO room.

The peak workload must keep the poison port busy every cycle, take one link
message a cycle and access every macro every cycle. A sweep with one hit in
eight does not fill the port. A lane then needs 256 + 32 = 288 cycles for its
256 entries, and eight lanes make 256 hits in 288 cycles, so the port is busy
89% of cycles.

Each directory bank gives one access a cycle to a walk read, a write-back or a
home write. A bank takes a home write at most every second cycle, so writes to
one bank go in at half the port's rate. The poison port takes one write a cycle, so the eight lanes must
make one hit a cycle between them, and each hit's write-back takes 1/8 of its
lane's cycles. The home pipeline port takes one request a cycle. An allocation
is held until its tracker lane grants it, and the next one is taken a cycle
later, so at most every second request is an allocation. The others are
directory writes, one in 16 cycles for each bank. A lane then reads in
1 - 1/8 - 1/16 = 13/16 of its cycles, and (1/8) / (13/16) = 2/13 of its reads
must hit. The peak workload therefore hits two entries in thirteen reads. For
another lane count L the rate is 2 hits in 2L - 3 reads.

A tracker bank gives one access a cycle to a walk read or an allocation, in
turn. In release 3.0 a walk read that the lane offers hands the next turn to a
waiting allocation whether or not the read found a response slot, since the
allocation's slot was reserved at its transfer, so an allocation waits behind
at most one offered walk read however long responses are held back. Snoop
responses read and clear the pending map in flip-flops and never access a
tracker macro. With allocations spread over both banks, each bank takes one in
four cycles, so a walk of its 128 records lasts about 128 / (3/4) = 171 cycles.
The bank is idle once its walk has ended, and a walk restarts only when the
mask gains a socket, at most eight times in one walk. The workload keeps socket
7 live for responses and home writes and fails sockets 0 to 6 every 136
cycles, so every tracker walk is restarted before it ends. In 136 cycles a lane
reads 136 x 13/16 = 110.5 entries. Each hit line is owned by the socket that
failed 55 to 165 reads before its planned visit, so a failure that comes a few
reads early or late still finds it on that visit and not on the one before.
Two hits in thirteen over the 750 reads of each of the eight lanes give 923
hit lines.

The window for power runs from the first to the last poison write. In run
``verif_bench`` it holds 923 cycles, and the poison port, the link, the home
pipeline request port and all ten macros are busy in each of them. The last
poison write leaves 115 cycles after the last failure restarts the walk, while
the tracker walks of that restart still run. The window cannot be much longer
at this rate. The mask gains a socket at most eight times in one walk, and
after the last tracker walk the tracker banks have only allocations, one access
in four cycles. Failing socket 7 as well would add one interval of 136 cycles
and leave no live socket.

Sizing
------

``WALK_LANES`` sets the number of directory lanes and banks. It is planned at 8
and may take the even values 6, 8 and 10, because the floorplan places
directory macros in facing pairs and derives its pairs and rows from this
parameter. Each lane owns one 256-word bank, so the directory holds 256 x
``WALK_LANES`` entries (1,536, 2,048 or 2,560) and a clean sweep takes 256
cycles at any setting.

The cells are counted at the first synthesis at 8, and ``WALK_LANES`` is then
set to the allowed value that comes nearest to 50,000 instances. A value other
than 8 changes the entry and macro counts, the full sweep goal and the
outline, so these figures are derived again for it. No logic is added to reach
a size. The first synthesis count and the chosen value are recorded in the
table "Sizing record". Instances there are the cells of the synthesized
netlist, macros included, and cell area is the synthesis tool's own figure,
macros included. Both rows were synthesized from one RTL revision at the slow
corner. 47,511 lies 2,489 from 50,000 and 52,613 lies 2,613 from it, so
``WALK_LANES`` stays at 8. Six lanes would lie further still.

.. list-table:: Sizing record
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Run
     - ``WALK_LANES``
     - Instances
     - Cell area (um2)
     - Macros
   * - First synthesis
     - 8
     - 47,511
     - 14,453
     - 10
   * - Trial synthesis at the next allowed value
     - 10
     - 52,613
     - 16,657
     - 12

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.0 ns (10 ns in shift)
     - Everything but the APB slave
   * - ``clk_apb``
     - 10 ns
     - APB slave, asynchronous to ``clk_core``

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 0
     - ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
   * - ``shift``
     - ``test_mode`` = 1, ``test_se`` = 1
     - Both at 10 ns
   * - ``mbist``
     - ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 1
     - ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns

Both domains use synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. ``rst_core_n`` and ``rst_apb_n`` each pass through a
two-stage synchronizer in their own domain. You must hold each raw reset low
for at least three cycles of its own clock while that clock runs. In scan mode
(``test_mode`` = 1) both synchronizers are bypassed, so the tester controls
reset directly. The synchronized reset is ORed into every clock gate's enable,
so gated registers are reset from any start state.

The channel resets ``link_rst_n``, ``hp_rst_n`` and ``poison_rst_n`` are each
driven by a register loaded from the block's own synchronized reset, so they
follow it by one cycle. The link intake channel, the home pipeline slice and
the memory controller's poison channel are held in reset by them and leave it
one cycle after the block's counters, so no credit granted after a channel
reset rises is lost and no credit pulse leaves while it is low.

A reset of one domain leaves the other running, with the results given in
BOLIDE-VCU interface, section "Resets". A core reset alone also resets the
partners through the channel resets. The home pipeline slice drops its
outstanding snoops and remote-ownership state in it, so no snoop waits for a
response that the cleared pending map would drop. After the reset the
initialization sweep takes 256 cycles before the 16 intake credits are
returned.

APB accesses to core registers cross the domains by a toggle handshake. During
its own reset, each side loads its received toggle from its synchronized
partner, so a reset of either side creates no request and no acknowledge. Each
domain also sets a reset flag in its reset and holds it until the other domain
has synchronized the flag and acknowledged it. A core reset shorter than an
APB clock period is therefore still seen by the APB side, and the access that
waits on it ends with PSLVERR.

Clock gating uses the kit's ICG cells behind ``vcu_clock_gate``, with
``test_se`` as test enable. The lanes, queues, BIST engine and register file
are gated. The macros' clock pins hang on the register tree of ``clk_core``,
which is built from LVT buffers with its wire RC taken from M5.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Quantity
     - Derivation
     - Release 1.0
     - Release 3.0
   * - Standard cells
     - Release 1.0: 8,200 um2 estimated with scan flip-flops, plus 500 um2
       of hold buffers. Release 3.0: release 1.1's placed cells (10,888 um2)
       plus the error log (7 um2) and the spare cells (71 um2)
     - 8,700 um2
     - 10,966 um2
   * - Macros
     - 8 x 16.72 x 42.0 + 2 x 16.72 x 21.6 = 5,617.9 + 722.3
     - 6,340 um2
     - 6,340 um2
   * - Core area, plan estimate
     - Cells, taps and macros over the planned utilization (56% or 64.6%)
     - 26,860 um2
     - 27,011 um2
   * - Width and height, plan estimate
     - 1.2 to 1 over the core estimate, or over 7/8 of release 1.0's die
     - 179.5 x 149.6 um
     - 182.4 x 152.0 um
   * - Outline as frozen
     - Sites by rows of the die, 1.2 to 1
     - 3,612 x 602: 195.048 x 162.54 um (31,703 um2)
     - 3,378 x 563: 182.412 x 152.01 um (27,728 um2)
   * - Lane channel
     - 14 um of rows + 2 x 2 um row halos
     - 18 um
     - 18 um
   * - Bumps
     - 50 um grid from the lower-left corner, x and y = 0, 50, 100 and 150 um
     - 16 (8 per rail)
     - 16 (8 per rail)
   * - IR limit at workload power
     - 3% / 1.25
     - 2.4%
     - 2.4%
   * - Macro power at peak, plan estimate
     - 8 x 2 mW + 2 x 1.5 mW
     - 19 mW
     - 19 mW
   * - Peak power, plan estimate
     - Release 1.0: macros plus an estimate of the cells. Release 3.0:
       release 1.1's measured peak window
     - 35 to 40 mW
     - 72.2 mW
   * - Peak power, measured
     - Sign-off's power check over the workload run's peak window, with the
       macros' own Liberty power plus 2 or 1.5 mW each (runs bump_pads and
       repair3_record)
     - 72.0 mW, 47.3 mW of it in the macros (estimate)
     - 72.5 mW, 47.3 mW of it in the macros (estimate)
   * - Bump pad
     - Square pad over the M9 straps of its net, cut by the outline
     - 16 um across
     - 16 um across, 10.0 um tall in the north row

The utilization of 56% is the final placed figure (cells, taps and macros over
the core). The outline was set from the final pass, where the cells of the
synthesized netlist (49,117) grew to 60,038 placed instances with scan, the
clock trees, hold buffers and taps, and it is frozen with the RTL. The plan's
estimate left out most of that growth, so the frozen core is 15% larger than
the estimate.

The lane channel is 18 um wide. Its rows hold only the two lanes' macro-input
registers (74 per lane) and read registers (64 per lane), 276 scan flip-flops
or about 100 um2, and their hold buffers. Rows of 14 um give 588 um2 beside a
42 um macro, enough for that at a density that leaves room for hold buffer
detours and tap cells. The 7 um rows of an 11 um channel give 294 um2 and take
no tap cells. With their check, write-back and hit FIFO logic, two lanes need
450 to 590 um2, which would fill even 14 um rows, so that logic stands in the
middle band.

The bumps stand on a 50 um grid from the block's lower-left corner, with VDD
at the corner and the nets alternating along both axes. The frozen outline is
162.54 um tall, so the grid has four columns (x = 0, 50, 100 and 150) and four
rows (y = 0, 50, 100 and 150).

Static drop is linear in current, and current in power at a fixed supply, so
the specification's limit of 3% at 1.25 times the peak workload's power is
2.4% at the workload's own power. The macro part of that power uses the
specification's 2 mW per 256x64 macro and 1.5 mW per 128x64 macro. The cell
part is an estimate until the workload run gives activity, so the peak power
and every figure built on it are estimates.

Floorplan
---------

::

                link_*                clk_core          viral_*
       +-------------------------------------------------------------+
       | intake  |  T0  |  D0 >| lane |< D1 D2 >| lane |< D3         |
       | race    |------|                                             |
     W | pending |  T1  |  ECC, hit FIFOs, walk control, fan-out      | E apb_*, test_*
       | map     |      |                                             |
       | hp_req  |      |                                             |
       | rsp q   |     D4 >| lane |< D5   P   D6 >| lane |< D7         |
       +-------------------------------------------------------------+
                                       poison_*   (P: poison queue)

The directory macros stand in two rows, each of two facing pairs placed back
to back. In each pair the left macro is mirrored (MY), so both macros' pins
face the lane channel between them. The check, write-back and hit FIFOs sit in
the middle band at the channel's mouth. Hits merge pairwise, so four 64-bit
buses cross the middle band to the poison queue, which stands at the south
edge between the two pairs of the south row, beside its pins. The macro rows
are placed over the bump rows at y = 0 and y = 100, and they end at the last
bump column (x = 150 um), so no macro lies beyond the last bump row or column.
The east strip beyond that column holds standard cells only. The tracker
macros are stacked west of the north row, centred on the bump row at
y = 100 um, with their pins facing east onto one channel beside the intake,
the race window and the pending map. The stack's first place in the
north-west corner lay between two VDD bumps and gave the worst drop (run
final_pass). The west third holds the home pipeline request
decode and the response queue. APB, the register file and BIST sit at the east
end of the middle band. No standard-cell row narrower than 14 um is left
beside a macro.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 64 24

   * - Edge
     - Ports
     - Pins
   * - North
     - ``link_*`` (131), ``viral_*`` (17), ``clk_core`` and ``rst_core_n`` at
       the centre
     - 150
   * - West
     - ``hp_req_*`` (130), ``hp_rsp_*`` (130), ``hp_rst_n``
     - 261
   * - South
     - ``poison_*``
     - 67
   * - East
     - ``apb_*`` (81), ``test_*`` (37), ``clk_apb``, ``rst_apb_n``
     - 120

Signals route on M1 to M7. M8 and M9 carry power only, as alternating VDD and
VSS straps over the whole block with a strap of the bump's own net under every
bump. Each bump is a pad 16 um across whose vias land on every M9 strap of its
net under it, and those strap segments are the block's supply pins. The bumps
are the only feed points. A point feed of 1.6 um at each bump's centre, as the
analysis first assumed, drops 2.3% at the peak window's power, where the pads
drop 1.0% on VDD and 1.2% on VSS (runs peak_window and bump_pads). The M5 to M7 straps and the M1 and M2 rails are sized by the IR
analysis at 1.25 times the peak workload's power. They are kept dense near the
bumps and over the macros, and the gather buses are routed between bump
columns. The grid is analysed on the floorplan with estimated currents before
the outline is frozen.

BIST
----

BIST runs March AB, the 22-operation test of "A Unique March Test Algorithm for
the Wide Spread of Realistic Memory Faults in SRAMs" (section 4), which covers
static, dynamic and linked faults. One engine drives all ten macros in
parallel at one operation per cycle through the bank arbiters, so a pass takes
22 x 256 = 5,632 cycles. The 128-word macros skip the upper half of the
address range. The march elements and the seven data backgrounds are listed in
BOLIDE-VCU interface, section "BIST".

The seven backgrounds are the solid word and the six words in which the value
of bit i depends only on bit k of i (k = 0 to 5). Any two bits of one word take
different values in at least one of those six, and each pass writes both a
background and its complement. The solid background, which ``test_mbist`` runs after a core reset,
never puts two bits of one word at different values. It therefore leaves out
coupling faults between bits of one word. You cover them with a pass at each
other background.

Release 1.1: read-and-clear counters
------------------------------------

Release 1.0's six event counters are cleared only by a core reset, which also
clears the failed-socket mask, the viral flags and the error log. Software can
then start a new counting interval only by losing the containment state. A
separate clear register would lose the events counted between a read and the
clear, because a read and the following write are some 60 core cycles apart
through the APB crossing, and the peak workload sends one poison write a cycle.

Release 1.1 therefore gives each counter a read-and-clear alias at its offset
plus ``0x040`` (``0x060`` to ``0x074``). A read of an alias returns the counter
and clears it in the core cycle in which the register file carries out the
read, and the events of that cycle are counted after the clear. The values
read therefore add up to the events counted. ``ID`` reads ``32'h5643_0101``.
Writes to the aliases are refused as writes to any read-only register. Each
counter keeps the counting point of release 1.0, which the interface guide
gives (section "Counters"). Nothing else changes: the plain counter offsets,
``SWEEP_CYCLES``, every other register, port and timing stay as in release
1.0.

The change lies in the register file alone. Release 1.1 is built as a
functional ECO on release 1.0's routed layout, with no new register, port or
clock gate, as BOLIDE-VCU release 1.1 describes.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

Release 2.0 is a new layout of release 1.1's function with ``clk_core`` at
0.833 ns in the ``func`` and ``mbist`` modes, as a drop-in part with release
1.0's outline, pins and bumps. The RTL is release 1.1's, unchanged, so every
port behaves cycle by cycle as in release 1.1. The port budgets stay in
picoseconds, since they are the partners' clock-to-output and wire delays, and
so does every other figure of this specification. Utilization is held to at
most 56.5% of the core, to pay for spare cells.

The layout carries 55 clusters of spare cells (605 instances) for later
metal-only ECOs. Each cluster has a two-input NAND and NOR, two inverters, an
AOI21, an OAI21, an AO22 that stands in for a multiplexer, an XOR, a buffer,
a scan flip-flop and a tie cell. Their names, the units that they are spread
over, and their connections are given in BOLIDE-VCU release 2.0, section
"Spare cells", and their places in the integration notes.

The clocking, the constraints derived from the period, the build and the
closure are described in BOLIDE-VCU release 2.0.

Release 2.1: one testbench at any core period
---------------------------------------------

Release 2.1 changes no RTL, constraint or layout. Its testbench runs exactly at
every core period from 0.833 to 1.0 ns, so one testbench judges releases 1.0
and 1.1 at 1.0 ns and the grade at 0.833 ns. The rules that it relies on are
given in BOLIDE-VCU interface: the core edge that carries out an APB access,
the window around a core reset in which an access may be refused or carried
out, the meaning of ``STATUS.walk_busy``, and each counter's counting edge as
the ports show it. The grade's pins now come from a pin contract generated
from release 1.0's LEF abstract, with the same rectangles (BOLIDE-VCU
integration notes, section "Release 2.0"). The testbench's changes are listed
in BOLIDE-VCU testbench, section "Release 2.1: one testbench at any core
period".

Release 2.2: first-error logging
--------------------------------

In release 2.0 ``ERR_LOG`` holds the last uncorrectable word that a walk
found. When a walk finds several (a failing macro column or a burst of
errors), the first points at the cause, and a later one overwrites it before
software reads it. Release 2.2 keeps the first word and flags the others. It
changes the 1.2 GHz grade only, as a metal-only ECO of release 2.0's layout
made with its spare cells. Releases 1.0 and 1.1 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Register
     - Access
     - Change
   * - ``0x01C``
     - ``ERR_LOG``
     - RO
     - Holds the first uncorrectable word found since the log was last armed.
       A word found while ``ERR_LOG.valid`` is set is counted in
       ``CNT_UNCORR`` as before, and not logged
   * - ``0x018``
     - ``ERR_STATUS``
     - W1C
     - Writing a one to ``[1]`` (dir_uncorr) also clears ``ERR_LOG.valid``,
       which arms the log. New ``[4]`` dir_uncorr_over is set by every
       uncorrectable word that the log does not take, and cleared by writing
       a one to it
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h5643_0202``: release 2, revision 2

The rules for words that meet an arming write, a clear or each other in one
cycle, and the edge at which a walk's word takes effect, are given in
BOLIDE-VCU interface, section "Error log". A core reset clears the log,
dir_uncorr and dir_uncorr_over as before, and every other register keeps its
behaviour. How the change is made on the routed layout is given in BOLIDE-VCU
integration notes, section "Release 2.2".

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is a new layout of release 2.2's function at 1.0 GHz in an outline
of 182.412 by 152.01 um (27,728 um2), 1.2 wide to 1 tall and 12.5% smaller
than release 1.0's. Its RTL is release 2.2's with five repairs, and ``ID``
reads ``32'h5643_0202`` as in release 2.2. An accepted allocation holds a
response queue slot until its map write, the request buffer takes nothing
behind a directory write that waits for its bank and nothing while a write
waits for poison room, a response buffered across a ``FAIL_CLR`` that removes
its socket from the mask is dropped, a request taken just before a BIST start
gets the start refused, and ``CONFIG``, the bank field, ``ERR_LOG`` and
``BIST_STATUS`` follow ``WALK_LANES`` at 6, 8 and 10 (interface guide). The
clocks, modes, constraints, port budgets, corners, layers and drop limit are
release 1.0's. The part has its own LEF, pin positions and bump map, so it is
not a drop-in for releases 1.0 to 2.2. Along each edge the pins keep release
1.0's order.

Release 3.0's utilization is 64.6%, the figure that its outline gives for the
placed area below. The 56% of the requirements belongs to release 1.0's
outline and to the releases that keep it. The floorplan check holds release
3.0 between 55.4 and 64.6% at global placement (release 1.0's band of 48 to 56%
scaled by 64.6 / 56), and the utilization check holds its final layout to at
most 65.1%, the same half point of room that release 2.0 has over 56%.

The sizes below were derived before the outline was set, from release 1.1's
routed layout (run release_1_1), release 2.0's spare cells (run release_2_0)
and the synthesis of release 2.2's RTL.

.. list-table:: Release 3.0 sizes
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value
   * - Placed area
     - Release 1.1's cells, taps and macros (17,363 um2), the error log's
       synthesized area (7 um2) and 65 spare clusters (715 instances, 71 um2)
     - 17,441 um2
   * - Core
     - Die less 1.08 um on each side
     - 180.252 x 149.85 um (27,011 um2)
   * - Utilization
     - 17,441 / 27,011
     - 64.6%
   * - Macro field
     - Release 1.0's rules by query from the outline: the rows end at the
       last bump column (x = 150 um) and stand over the bump rows at y = 0
       and y = 100, so every macro keeps its place of release 1.0
     - 8 + 2 macros, 18 um lane channels
   * - Rows for standard cells
     - Core less the macros, their 2 um halos and rows under 14 um
     - 18,332 um2 (22,256 in release 1.0)
   * - Cells and taps in those rows
     - (17,441 - 6,340) / 18,332
     - 60.6% (49.5% in release 1.0)
   * - Band north of the macro field
     - From the north row's halo (y = 122.86 um) to the core's top edge
     - 28.1 um of rows (38.6 um in release 1.0)
   * - Strip east of the macro field
     - From the last bank's halo (x = 151.99 um) to the core's east edge
     - 29.3 um of rows (42.0 um in release 1.0)

The link intake, the race window and the pending map place 2,975 um2 of cells
(run compact_trial, where each unnamed gate of the flat netlist counts with
the unit that its nets reach first). At the placement density of 0.62 they
need 4,800 um2 of rows, and the band north of the macro field holds 5,060 um2,
with the rows west of the tracker stack beside it. The macro field therefore
does not move, and the 131 link pins on the north edge stay above these
units.

The bump grid keeps four columns (x = 0, 50, 100 and 150 um) and four rows (y
= 0, 50, 100 and 150 um), eight bumps for each net. The north row now lies 2.0
um inside the edge, so its pads are cut to 10.0 um of their 16, as the pads of
the west column and the south row are cut to 8 um. The pad area inside the die
is 1,408 um2 for VDD and 1,392 um2 for VSS (1,600 and 1,536 um2 in release
1.0), and the block's M9 supply pins under the pads give 193 feed points on
VDD and 180 on VSS (200 each in release 1.0).

.. list-table:: Release 3.0 pin edges
   :header-rows: 1
   :widths: 12 10 14 30 34

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Mean and least pitch (um)
   * - North
     - 150
     - M5
     - 10.62 to 162.97
     - 1.02 and 0.096
   * - West
     - 261
     - M4
     - 4.67 to 147.32
     - 0.55 and 0.096
   * - South
     - 67
     - M5
     - 50.99 to 110.70
     - 0.91 and 0.096
   * - East
     - 120
     - M4
     - 4.76 to 147.32
     - 1.20 and 0.096

Each pin keeps its layer and size of release 1.0. Its position along the edge
is release 1.0's scaled by the edge's new length (0.9352 on every edge, since
both outlines are 1.2 to 1) and moved to the nearest
routing track, with at least one free track between neighbours, as release
1.0 has. The M4 and M5 tracks are 0.048 um apart, so the least pitch is 0.096
um on every edge, as in release 1.0.

The grid keeps release 1.0's straps. The floorplan analysis at 1.25 times
release 1.1's peak window (72.2 mW: 47.3 mW in the macros and 24.9 mW in the
cells), fed at the new pads only, gives 1.12% on VDD and 1.41% on VSS, against
1.07% and 1.38% for release 1.0's outline and the limit of 3% (run
compact_trial). A smaller grid was not tried, since the drop limit holds with
room and the trial's global route found enough M5 to M7 tracks for the lane
buses over it.

Timing budgets
--------------

The clock definitions, uncertainties, port budgets and every timing
exception with its reason are given in BOLIDE-VCU constraints.

Verification
------------

The specification, a reference model in SystemVerilog and the protocol models
(BOLIDE-VCU protocol models) come before the RTL of the walk, the tracker lanes
and the race window. The top-level testbench is self-checking against the
reference model and is written from this specification and the interface guide
by an engineer other than the RTL's author. Its link, home pipeline and memory
controller models are reset by ``link_rst_n``, ``hp_rst_n`` and
``poison_rst_n``. Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case and check
   * - ``sweep_clean``
     - A sweep with no hits and no other traffic. ``sweep_clean_cycles`` is at
       most 256.
   * - ``sweep_full``
     - A sweep in which every entry hits, with each poison credit returned in
       the next cycle. ``sweep_full_cycles`` is at most one per directory entry.
   * - ``workload``
     - Two hits in thirteen lane reads, sockets 0 to 6 failing 136 cycles
       apart, one link message and one home pipeline request per cycle. Over
       its 923-cycle window the poison port, the link and every macro must be
       busy in at least 98% of cycles. Prints the window's bounds, which
       sign-off's power check reads, and gives the activity for power.
   * - ``race``
     - Responses injected from L = R-1 to R+3 around the walk's read of their
       entry. Every pending (snoop, socket) pair is answered exactly once, and
       the cycles from tracker grant to ``hp_rsp_valid`` are printed and are at
       most five.
   * - ``alloc_mask``
     - An allocation and a directory write next to a mask change, at each
       offset from two cycles before to two after. No failed owner escapes and
       no snoop is answered twice.
   * - ``backpressure``
     - Every snoop orphaned with ``hp_rsp_ready`` low for 100 cycles, and
       allocations to failed sockets while ``hp_rsp_ready`` is low. No
       transfer is lost and traffic resumes.
   * - ``core_reset``
     - A core reset alone at the peak workload, one after an odd number of APB
       writes, one while a write awaits its acknowledge, and one shorter than
       an APB clock period. Credits are conserved, the APB access ends with
       PSLVERR, and a failure message sent in the first cycle after the
       credits return reaches the mask.
   * - ``apb_reset``
     - An APB reset alone in mid-traffic. No access is replayed or created,
       and an access in the first cycle after the reset completes normally.
   * - ``ecc``
     - Single and double errors injected through ``INJECT``, including double
       errors in the address and owner fields. Counters, ``ERR_LOG`` and
       ``ERR_STATUS`` match, and no poison write is sent for an uncorrectable
       word.
   * - ``bist``
     - BIST on every macro, BIST requested in mid-walk (refused, state
       unchanged), and a macro model with one coupling fault between bits of
       one word, missed with the solid background and caught with background 1.
   * - ``second_failure``
     - A second failure message during a walk. The walk runs 256 indices past
       the change and every line of both sockets is poisoned.

The project's own scripts cover the scan shift through every chain, the
four-state check after reset, BIST on the final netlist, the SLVT share (at
most 32% of instances), utilization and outline, pin edges, and the IR map at
1.25 times the peak workload's power.

Protocol model findings
-----------------------

Two Murphi models check the protocol before the RTL: one of the messages and
one of the tracker walk pipeline cycle by cycle. Neither found a fault in the
plan's rules as written, and each rule switched off in turn gave a
counterexample that the testbench now repeats as a directed case. Writing them
settled points that this specification takes: the race window acts only on the
read between R+1 and R+2, an allocation holds its tracker bank at the edge of
its map write, the response queue counts a slot for every walk read from G to
R+2 and for a response in the intake stage, one synthesized response answers
all the sockets that an allocation strips, and software clears a socket from
the mask only when none of its earlier messages can still arrive. The full
list, with the sizes checked and what the models leave out, is in BOLIDE-VCU
protocol models.
