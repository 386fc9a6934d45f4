Protocol models
===============

The tracker protocol of BOLIDE-VCU is checked with two Murphi models before
the RTL of the walk, the tracker lanes, the pending map and the race window is
written. The message model (``model/vcu_messages.m``) treats every block action
as one atomic step and lets messages arrive in any order. The pipeline model
(``model/vcu_trk_pipeline.m``) steps the tracker lanes, the pending map, the
race window, the failed-socket mask and the response queue one clock edge at a
time. Both stand at the smallest size at which requests collide.

Running the models
------------------

Run ``make model`` from the repository root. It needs the ``rumur`` package
and a C compiler. For each model it generates the verifier, compiles it with
``cc -O2 -mcx16``, runs it on one thread with a limit of 300 s and writes the
verifier's report to ``build/model/NAME.log``. A model fails the target when it
reports an error, when its report lacks ``No error found`` or when it runs out
of time.

The target then builds one broken variant for each rule that the models rely
on, with that rule switched off, and fails unless every variant gives a
counterexample. Each variant's trace is kept in
``build/model/NAME_no_RULE.log``. The run is not part of CI.

Message model
-------------

Each tracker entry holds one snoop at a time. The home pipeline allocates an
entry to a set of sockets only when every answer of the entry's previous snoop
has reached it, and the block then strips the sockets already in the mask and
answers them at once. A live socket answers its snoop with a response that
crosses the link. A socket can fail at any time, after which it answers
nothing more, but responses already on the link still arrive, before or after
its failure message. A failure message adds its socket to the mask and
restarts the walk, which examines one entry per step. Software can clear a
socket from the mask while no walk runs.

Every answer travels to the home pipeline on its own and in any order. The
home pipeline holds the expected answers of each snoop, and each socket's
snoop carries a one-bit generation that names the snoop, so that an answer
from an earlier snoop of a reused entry is seen.

Pipeline model
--------------

The pipeline model follows the tracker lane stages of the plan, counted from
the grant edge G.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Model
   * - G
     - A walk read is granted when the lane's count is not zero, the lane's
       bank takes no allocation write at that edge and a response slot is free
   * - R
     - The bank samples the index
   * - R+1
     - The read register loads the record, unless an allocation has already
       replaced it. In the cycle that follows, the live bits are read and ANDed
       with the mask, and the response of the race window removes its socket
   * - R+2
     - The orphan bits are registered and cleared in the map
   * - R+3
     - The synthesized response is written to the response queue

A link message is registered at edge L and acted on in the cycle that
follows. A response reads its live bit, clears it at L+1 and is written to the
queue at L+1. A failure message sets its mask bit at L+1 and restarts both
lanes' counts. An allocation writes its live bits at its own edge with the
mask of the cycle before that edge, replaces the record of any read of its
entry in stages R to R+2, and writes its bank one edge later. The home
pipeline can take the head of the queue at any edge. Nothing after G stalls.

Checks
------

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Every answer meets a pending (snoop, socket) pair of the home pipeline,
       which clears the pair, so a second answer is an error. A live bit always
       belongs to a pending pair. A dropped response must come from a socket
       in the mask.
   * - Data
     - An answer must carry the generation of the snoop it answers, so a
       synthesized response built from a replaced record is an error.
   * - Order
     - An answer of an earlier snoop of a reused entry is an error. A snoop is
       sent to a socket only when no response of that socket for the entry is
       still on the link.
   * - Walk
     - When the walk is idle, no live bit belongs to a failed socket.
   * - Deadlock
     - From every reachable state, a continuation exists in which every snoop
       is answered (a ``liveness`` property). A state with no enabled rule is
       also an error.
   * - Queue
     - A write to a full response queue is an error.

Sizes and results
-----------------

The figures come from ``make model`` on one thread with the rumur version of
the package.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Model
     - Size
     - States
     - Time
   * - ``vcu_messages``
     - 2 entries, 3 sockets
     - 1,308,896
     - 91 s
   * - ``vcu_trk_pipeline``
     - 2 lanes of 1 record, 2 sockets, 2 response slots
     - 155,368
     - 57 s
   * - ``vcu_trk_pipeline_one_lane``
     - 1 lane of 2 records, 2 sockets, 2 response slots
     - 154,844
     - 46 s

Every model passes, and the whole target, broken variants included, takes
about five minutes. Two lanes of two records did not finish in the 300 s
limit (more than 440,000 states with 270,000 still queued after 190 s), so it is
left out. The sockets are a symmetric type, so each model checks one
representative of every relabelling of the sockets.

What the models leave out
-------------------------

* The directory lanes, the hit FIFOs and the poison queue. The directory write
  rule (a write that names a failed owner is stored poisoned) is not modelled.
* Viral messages, the counters and the error status.
* The intake buffer and its credits. The link is a set of messages of which
  the block takes at most one per cycle, in any order.
* The home pipeline request register. An allocation appears at the edge of its
  map write.
* Resets, the initialization sweep and BIST.
* Mask clears in the pipeline model. They are in the message model only.
* The five-edge bound from G to ``hp_rsp_valid`` and the order of responses
  between entries.
* Fairness. The deadlock check shows that every snoop can still be answered,
  not that the walk is never starved. In the model an allocation takes the
  bank ahead of a walk read.

Decisions
---------

The models take the rules of the plan as they stand: the response wins a bit
that the walk claims in the same cycle, an allocation strips and answers the
sockets already in the mask, an allocation replaces the in-flight record of
its entry, the mask of the map write's cycle decides an allocation, and a mask
change restarts the walk count. The following had to be decided as well, and
the specification takes them.

* The race window acts on the read in the cycle between R+1 and R+2, because
  that is the cycle in which the walk reads the map. A read past R+2 has
  cleared its bits already, so a response then finds its bit clear and is
  dropped. A compare against that read must not remove the socket from the
  walk's response, because the socket would then get no answer.
* An allocation takes the tracker bank at the edge of its map write, so no walk
  read of that lane is granted at that edge, and the bank is written one edge
  later. The replacement therefore covers reads in stages R, R+1 and R+2,
  since a read sampled at R returns the old record.
* A read replaced at R+2 never holds orphan bits, because the home pipeline
  reallocates an entry only after every answer. The models assert this, so
  the RTL replaces only the record.
* The response queue counts a slot as used for every entry in it, every walk
  read between G and R+2 in both lanes, and a response in the intake stage. An
  allocation, a response leaving the intake buffer and each walk grant need
  one free slot each. A response taken by the home pipeline at the same edge
  is not counted.
* A response leaves the intake buffer only when a slot is free. A failure
  message always leaves at once.
* The mask bit is set at the edge that ends the failure message's decode
  cycle. An allocation whose map write falls on that edge uses the old mask,
  and the walk count restarts at that edge. Reads already in flight are not
  counted in the new sweep.
* An allocation answers all of its stripped sockets with one synthesized
  response, which takes one queue slot.
* At one edge the queue takes the walk responses of lane 0 and lane 1, then the
  forwarded response, then the allocation's response.
* A response from a failed socket can reach the block before or after the
  failure message.
* Software may clear a socket from the mask only when no walk runs and no
  message that the socket sent before its failure can still arrive. The block
  cannot see the link, so the specification states this as a rule of use.
* A response whose bit is clear comes from a socket in the mask. The
  testbench checks that every dropped response does.

Counterexamples
---------------

With the rules above the models find no error. Each broken variant of
``make model`` gives the counterexample below, and each becomes a testbench
test.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Rule switched off
     - Counterexample
   * - Race at L = R+1
     - ``RACE_PRIORITY``
     - A response is registered at the edge that loads the read register of
       its entry. Both the response and the walk claim the bit, so the home
       pipeline gets a second answer.
   * - Allocation at a mask change with a read in flight
     - ``REPLACE_IN_FLIGHT``
     - A read of an entry is in flight when the entry is reallocated at the
       edge that adds a socket of the new snoop to the mask. The walk answers
       that socket with the old record.
   * - Second failure at the end of a walk
     - ``WALK_RESTART``
     - A socket fails while the last read of a walk is in flight. The walk
       ends and leaves a live bit of that socket unanswered.
   * - Walk reads without slots
     - ``SLOT_RESERVATION``
     - Both lanes read while the home pipeline holds the queue full, and the
       synthesized responses overflow it.
   * - Allocation to a failed socket
     - ``ALLOC_CHECK``
     - An allocation names a socket that is in the mask while no walk runs.
       Its bit stays live and is never answered.
   * - Stale response after a mask clear
     - ``CLEAR_AFTER_DRAIN``
     - A socket answers, fails, and its entry is answered by the walk. The
       socket is cleared from the mask while its response still crosses the
       link. The block drops the response from a socket outside the mask, and
       when the entry has been reallocated to that socket first, the stale
       response answers the new snoop.

The pipeline model's traces name the cycles of each case. Use the broken
variant's log in ``build/model`` to set up the matching directed test.
