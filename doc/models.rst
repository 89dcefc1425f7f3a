Two Murphi models were checked with Rumur before the bank RTL was written. The
message model covers the agents, the home agent and the snoop filter as whole
transactions. The pipeline model covers one bank cycle by cycle. Both are in
``model/`` and ``make model`` runs them. Each rule of the design that a model
depends on is a constant in the model, and setting it to false restores the
earlier plan's behaviour. The make target checks that the models pass as
written and that every such switch gives a counterexample.

Message model
-------------

``sf_protocol.m`` holds two agents, two lines that map to one set of one
bank, and a filter with one way, so a miss on either line evicts the other.
This is the smallest size at which a request meets the BackInvalidate of its
own line. Each agent caches each line in I, S or M and has at most one
request outstanding. The home agent sends at most one request per line to
the filter and keeps, per line, the list of answered items (transactions and
BackInvalidates) in the order of their responses. The filter holds the bank
queue, the tag and vector of the way, the coarse flag, the victim pointer and
the response queue. The request, response, snoop, snoop-response and fill
channels are separate state, so every interleaving of them is explored.

The environment can make one tag word or one vector codeword uncorrectable
(with or without bad coarse parity), pulse the core reset once or disable the
bank once, and enable the bank under the enable rule. The model starts at
power-up with the bank disabled.

The following properties are checked.

========================  =====================================================
Property                  Check
========================  =====================================================
Ownership                 Every agent holding a line in S or M is in its
                          entry's vector, or a snoop that invalidates it is
                          still pending, or requests to the line are answered
                          untracked (bank disabled, or a set with an
                          uncorrectable tag word and no readable entry).
Single writer             An agent in M excludes every other copy.
Data                      Every copy in S or M holds the line's last written
                          version (modulo 3). A grant carrying an older
                          version is an error.
Order                     A fill without a request, a snoop meeting a fill in
                          flight, a second snoop of one line to one agent, and
                          a snoop reply without a snoop are errors.
Progress                  Once the agents stop issuing, every request
                          completes (a stuck state is an error).
========================  =====================================================

The model passes with 28,437,864 states in 179 s to 190 s on four threads (two runs). A state
is 44 bytes.

Pipeline model
--------------

``sf_pipeline.m`` holds one bank with two sets, a bank queue of three entries
and at most three requests in the bank (the bank credits). One rule fires per
``core_clk`` edge and chooses the request that arrives (set 0, set 1 or none)
and the register write that acts (enable, disable or none). A request arrives
at E0 and can issue at E1. The read is issued at R, and stages T, V and U
follow without a stall. The row is written at R+4 through the same port. The
issue rule is the specification's: the head of the queue issues when no request was
issued at R-4 and, with the same-set hold, no request of its set was issued
at R-1 to R-3. The sweep writes one zero row per edge after every write in
flight has landed, and requests wait in the queue during the sweep. Requests
of a disabled bank flow through the pipeline without reading or writing.

Each row holds a version that a lookup reads at R and writes back at R+4
incremented. A read must see the number of earlier reads of its set (no lost
update). A read may not share an edge with a write. The write-back must land
within 6 cycles of its read, responses must leave in acceptance order, and
from every state the queue must be able to drain. The model passes with
32,264 states in 1 s.

Counterexamples
---------------

Each switch set back to the earlier plan gives the following shortest
counterexample (one thread, breadth first). Agent 0 and agent 1 are the two
agents, and lines X and Y share the one way.

R3, response without victim fields
   Agent 0 holds X. Agent 0 reads Y, and agent 1's ReadShared X is sent
   behind it. The lookup of Y evicts X and the BackInvalidate is delivered.
   A tag word then becomes uncorrectable, so the lookup of X is answered
   untracked and its broadcast SnpShared reaches agent 0 while the
   BackInvalidate is still unanswered. Without a victim address the home has
   no way to order the two. Checker error: two snoops of one line in flight
   to one agent (85,766 states, 20 steps).

R4, BackInvalidate without the requester
   Agent 0 holds X and reads Y. The eviction of X leaves agent 0 out of the
   mask, which is then empty, so no BackInvalidate is sent and agent 0 keeps X
   untracked. Checker error: ownership (6,854 states, 12 steps).

R6, uncorrectable tag word treated as invalid
   Agent 0 holds X, and agent 1's ReadShared X is sent. X's tag word becomes
   uncorrectable, and the lookup takes the way as an invalid victim and writes
   X with {1} only. Checker error: ownership (8,888 states, 13 steps).

R7, bank enables reset to 1
   Agent 1 reads Y while the bank is disabled and holds it. A core reset
   brings the bank back empty and in service. Checker error: ownership
   (3,788 states, 10 steps).

S1, requests answered untracked during the sweep
   The bank is enabled. Agent 0's ReadShared X is answered untracked during
   the sweep, and the sweep then ends with X unlisted. Checker error:
   ownership (6,608 states, 11 steps).

S2, BackInvalidate delivered as soon as it is answered
   Agent 0 reads X and agent 1 reads Y. X is allocated and the fill to agent 0
   is sent. The lookup of Y evicts X, and the BackInvalidate reaches agent 0
   before the fill. Agent 0 answers with no copy and then installs X
   unlisted. Checker error: snoop overtakes a fill (13,582 states, 14 steps).

S3, hold only for requests sent after the response
   As for R3, with the victim fields present. Agent 1's ReadShared X was sent
   before the response that names X as victim, so it is not held, and its
   untracked broadcast meets the BackInvalidate at agent 0. Checker error:
   two snoops of one line in flight to one agent (83,616 states, 20 steps).

Same-set hold removed (pipeline)
   Three requests to set 0 arrive on consecutive edges during the sweep. The
   first issues at the edge after the sweep, and the second issues one edge
   later and reads the row that the first has not yet written. Checker
   error: lost update (396 states, 5 edges).

Sweep before writes land (pipeline)
   A lookup of set 0 is in flight when the bank is disabled and enabled
   again. The sweep clears set 0, and the late write-back then lands on the
   cleared row. Checker error: lost update (2,016 states, 9 edges).

One fault was found while the pipeline model was written and has no switch.
The last sweep write and the first read met on one port, because the bank
entered service at the edge of its last sweep write and issued in the same
edge. The issue rule now uses the bank state held before the edge.

Each counterexample is reproduced by a bench test, listed in the following
table.

=======================  ========  ==========================================
Counterexample           Run       Test
=======================  ========  ==========================================
R3                       hazards   ReadShared Y from agent 0 evicts X held by
                                   agent 0. A ReadShared X already queued in
                                   the same bank is answered after the
                                   response that names X, with victim_valid
                                   and the address of X.
R4                       errors    Victim held by the requester, once with an
                                   exact vector and once with a double vector
                                   error and bad coarse parity. The
                                   BackInvalidate mask includes the requester.
R6                       errors    Double-bit error in the tag word of a held
                                   line, then requests to that line and to
                                   other lines of the set. Every miss is
                                   UNTRACKED with a broadcast, the way is never
                                   allocated.
R7                       resets    Core reset in mid-traffic, then ReadUnique
                                   of a line held before the reset. The
                                   response is UNTRACKED with a broadcast
                                   SnpInvalidate.
S1                       enables   Requests arriving during the sweep wait and
                                   are answered MISS_ALLOC after it. No request
                                   after the enable is answered UNTRACKED.
S2                       hazards   Fill of X answered, then an eviction of X.
                                   The response for X precedes the response
                                   naming X as victim in the bank's order.
S3                       hazards   As R3, with the set's tag word made
                                   uncorrectable before the second lookup. The
                                   UNTRACKED response and its broadcast follow
                                   the response that names X as victim.
Same-set hold            hazards   Back-to-back requests to one set. Each
                                   lookup sees the previous one's sharers
                                   (requester_listed and the snoop mask).
Sweep before writes      enables   Disable and enable with lookups in flight.
                                   After the sweep every set reads empty.
Sweep and first read     enables   A request waiting during the sweep issues
                                   at the edge after the last sweep write.
=======================  ========  ==========================================

Rules the models depend on
--------------------------

The models pass only under the following rules, which the specification and
the interface must state.

* The home agent sends at most one request per line to the block until that
  transaction has completed, and a transaction completes when the requester
  has its fill.
* The home agent handles the answered items of one line in the order of their
  responses. A request answered after a response that names its line as
  victim is not granted, and its snoop is not delivered, until that
  BackInvalidate has completed. A BackInvalidate is delivered only after
  every item on its line that was answered earlier has completed. New
  requests to a victim line are held at the home until the BackInvalidate
  completes.
* The home agent never has two snoops of one line outstanding at one agent.
  The ordering rule above gives this for untracked broadcasts too.
* A grant carries the data of memory after every snoop reply of the
  transaction has been written back. A CleanUnique whose requester lost its
  copy to a snoop is therefore answered with data.
* An agent accepts a snoop of any type in any state, and answers without data
  when it holds no copy, because coarse and broadcast masks name agents that
  hold nothing.
* Requests to a sweeping bank wait in the bank queue. The sweep starts only
  after every write in flight has landed. The bank enters service at the edge
  of its last sweep write, and the first lookup reads at the next edge,
  because issue uses the bank state held before the edge. The RTL follows
  the same rule.
* Responses of one bank stay in acceptance order across an enable or
  disable. The model applies the port rule (no issue at R when a request
  issued at R-4) and the same-set hold to every request, those of a disabled
  bank included, which is stricter than the RTL. In the RTL, requests of a
  disabled bank and ERROR requests take no SRAM access and ignore the port
  slot. Order is kept there because requests issue in order and the pipeline
  latency is fixed, so every message leaves the same number of cycles after
  its issue, whatever the bank state.
* A core reset drops the requests inside the block without a response. The
  home agent must send such requests again, and the repeats are answered
  untracked.

What the models leave out
-------------------------

The message model has one set of one bank and two agents. Each agent is a
region of its own, so a coarse entry lists exact agents but follows the
coarse rules (CleanEvict leaves it unchanged, ReadUnique makes it exact). The
grouping of eight agents per region is left to the bench. Agents evict only
clean lines, so a dirty line leaves a cache only through a snoop or a
BackInvalidate. The snoop travels with its response to the home, which
delivers it, and the fill stands for the completion acknowledgement. ERROR
requests, counters, the error log and the register interface are not
modelled. A core reset is taken only while no request is inside the block,
and at most one reset or disable and one memory fault occur in a run, to
keep the run within five minutes. Versions wrap modulo 3, so a copy three
writes old would pass the data check.

The pipeline model holds the bank's row as a version number and does not
model tags, vectors or the egress queues, because the credits mean that no
stage stalls after issue. Its read-to-write-back check holds by construction
for the same reason, at 4 cycles against the limit of 6.

Run times
---------

The runs below were measured with ``make model`` on four threads. Each
switch run uses one thread.

==========================  ============  ========  ======================
Run                         States        Time      Result
==========================  ============  ========  ======================
sf_protocol                 28,437,864    179 s     no error
sf_pipeline                 32,264        1 s       no error
sf_protocol, 7 switches     3,788 to      under     counterexample each
                            85,766        2 s each
sf_pipeline, 2 switches     396 and       under     counterexample each
                            2,016         1 s each
==========================  ============  ========  ======================
