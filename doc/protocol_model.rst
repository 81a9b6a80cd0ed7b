Histogram bank protocol model
=============================

The histogram crossbar joins four requester ports to eight banks. Each bank
runs a read-modify-write pipeline on a single-port SRAM, and a request to a
word whose write is still in flight takes the in-flight value. We checked this
protocol with two Murphi models before writing ``hist_xbar`` and
``hist_bank``. Both run in Rumur at the smallest size at which requests
collide: two ports and one bank, with a saturation limit of 3 standing for 255.

``make model`` (or ``make -C model/murphi``) generates, compiles and runs both
models in ``build/murphi/``. It fails when a model reports an error or runs
past five minutes.

Message model
-------------

``model/murphi/xbar_messages.m`` follows the messages between two ports and
one bank, one clock cycle per rule firing. The rule takes a choice per port
(idle, INC or RDCLR), so every interleaving of offers is explored. The model
contains:

- per port, the ``req_ready`` register, the port request register and the
  skid register
- at the crossbar centre, the round-robin pointer and the grants of the last
  three cycles
- in the bank, the request register, the SRAM access stage, the DOUT stage and
  the response register
- per port, the return register and the port response register.

Requests carry a ghost tag (0 to 3) in the order the port took them. A message
that its receiver does not expect stops the check with an error: a grant for
an empty port request register, a request that reaches the bank while its
write register drives the SRAM, a request whose tag is not the next one from
its port (lost or served twice), a response with no RDCLR outstanding, a
response out of acceptance order, and a response that arrives earlier or later
than six cycles after its port request register.

Invariants:

- every request taken by a port is accepted by the bank exactly once, so in a
  quiet state the bank has seen every tag that the port gave out
- no RDCLR is outstanding in a quiet state
- a request waits at most 4 cycles in its port request register.

The liveness property says that a quiet state can be reached from every state.
Rumur also checks for stuttering deadlock.

Pipeline model
--------------

``model/murphi/bank_pipeline.m`` follows one bank cycle by cycle with two words
of one byte lane. It contains the two port request registers, the same
round-robin arbiter and t-3 rule, and these bank registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
     - Contents
   * - request
     - t
     - op, word
   * - access
     - t+1
     - op, word, SRAM output
   * - modify
     - t+2
     - op, word, DOUT
   * - write
     - t+3
     - word, lanes, new byte (zero for RDCLR)
   * - held
     - t+4
     - word, lanes, byte written in t+4

The SRAM reads the request register's word at the end of cycle t and writes the
write register's byte at the end of cycle t+3. The modify stage takes the value
from the write register if its word matches, otherwise from the held register,
otherwise from DOUT. INC saturates at the limit, and RDCLR returns the value
and writes zero.

The ghost state holds each word's count as it must be after every accepted
request (updated in the cycle the bank accepts it), and each RDCLR carries the
count it must return. Checks:

- an SRAM read and write in one cycle is an error
- an RDCLR must return the count made before it was accepted, in the bank
  response register exactly four cycles after its port request register
- every word, with the writes in flight and the accepted requests applied in
  order, equals its ghost count in every state
- a quiet bank holds the ghost counts in its SRAM
- a request waits at most 4 cycles in its port request register
- a quiet state can be reached from every state.

Results
-------

Both models run with two threads, compiled with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``xbar_messages``
     - 876,385
     - 7,887,465
     - 93 s
     - no error
   * - ``bank_pipeline``
     - 1,102,560
     - 27,564,000
     - 149 s
     - no error

Most of the time goes into the liveness check. A first version of the message
model carried word addresses and count values as well and had passed 100
million states after 30 minutes, so we took them out. The message model checks
identity through the tags, and the pipeline model checks the arithmetic.

What the models leave out
-------------------------

- More banks. A port is granted at most once a cycle and every response
  returns a fixed time after its grant, so two banks never return to one port
  in the same cycle. The RTL relies on this and has no response arbitration.
- Seven of the eight byte lanes. An INC writes one byte under the SRAM bit
  mask, and each lane forwards from the newest in-flight write that wrote that
  lane (an INC writes one lane, an RDCLR all eight). Each lane is therefore an
  independent copy of the modelled lane, in which a request that does not
  write it behaves like a request to another word.
- Words and values in the message model, and the skid register and the return
  path in the pipeline model.
- The init sweep and resets in mid-traffic.
- Counts above 3. The saturating increment behaves the same at 3 as at 255.

Decisions
---------

The models forced these points, which the implementation follows:

- A request is accepted when it enters the bank request register. Counts made
  before an RDCLR are those of the INCs that the same bank accepted earlier.
  Two requests to one bank in one cycle are ordered by the round-robin
  arbiter, which serves the port after the last one granted. After reset port
  0 goes first.
- The t-3 rule is enforced at the crossbar centre from a three-cycle grant
  history per bank. The bank has no stall, no hazard check and no third
  forwarding source, because a write accepted four or more cycles earlier has
  reached the SRAM before the new read.
- The held register is needed. Without it an INC two cycles after another to
  the same word loses a count.
- Forwarding works per byte lane. The write and held registers keep the written
  byte (8 bits) and an 8-bit lane mask instead of a 64-bit word. An RDCLR
  writes zero to all lanes.
- INC and RDCLR to one word may meet, although gating and the pass never
  overlap. They take effect in acceptance order.
- With two ports on one bank a request waits at most 4 cycles in its port
  request register. The round trip is 6 cycles plus that wait.
- ``req_ready`` is a register that is high when the port skid register is empty
  and no init sweep runs, so a port takes one request every cycle.
- ``rsp_valid`` is a one-cycle pulse with no back-pressure, and the requester
  must take the data in that cycle.
- ``init_start`` is a single-cycle pulse given while ``busy`` is low.
  ``init_busy`` rises in the next cycle and falls one cycle after the banks
  finish, 514 cycles in all. During the sweep ``req_ready`` is low and no
  grant is given. A second pulse restarts the sweep.
- ``busy`` is a register that shows the previous cycle, including a request
  taken in that cycle. It may stay high one cycle after the last write, and
  never low while a request is held.

The crossbar ports are packed arrays indexed by port (for example
``req_word[3:0][8:0]``).

Counterexamples and directed cases
----------------------------------

Each model was run once on a broken copy made in ``build/murphi/broken/``,
where the traces are kept. None of the copies is part of the repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Message
     - Trace
   * - pipeline
     - held register forwarded before the write register
     - invariant "every count made is held exactly once" failed
     - three INCs to one word accepted in cycles t, t+1 and t+2 from one port.
       The third takes the older count and writes 2 instead of 3.
   * - pipeline
     - no forwarding from the held register
     - invariant "every count made is held exactly once" failed
     - two INCs to one word accepted two cycles apart
   * - pipeline
     - t-3 rule removed
     - SRAM read and write in one cycle
     - an RDCLR and then, three cycles later, an INC to another word
   * - message
     - t-3 rule removed
     - request reaches the bank while its write holds the SRAM
     - an INC and an RDCLR from the two ports in one cycle, then an INC three
       cycles after the first grant
   * - message
     - round-robin pointer never moves
     - invariant "a port request waits a bounded time" failed
     - port 0 sends three requests on consecutive cycles and wins every
       grant. The t-3 rule then closes the bank for three cycles, and port 1
       waits 5 cycles.

The chip-level testbench drives these as directed cases through the pads. A
single lost count is made visible by setting ``THRESHOLDS.peak`` to the exact
count expected in the peak bin, so a loss removes the peak and changes the
pixel's depth bytes.

- Same word on consecutive cycles. Both lanes send one pixel with one timestamp
  on every lane clock cycle for 100 cycles. The bin must hold 200, and with
  ``THRESHOLDS.peak`` at 200 the peak must be valid.
- Same word two cycles apart. One lane sends one pixel and timestamp on every
  lane clock cycle for 150 cycles while the other lane is idle. Events arrive
  two or three core cycles apart. The bin must hold 150.
- Same bank three cycles apart. One lane alternates two pixels eight apart
  (same bank, different words) on every lane clock cycle for 100 cycles. Each
  bin must hold 50.
- Saturation. Both lanes send one pixel and timestamp for 150 lane cycles. The
  bin must hold 255, and with ``THRESHOLDS.peak`` at 255 the peak must be valid.
- Two lanes on one bank. Lane 0 sends pixel p and lane 1 pixel p + 8 at full
  rate for a whole exposure. This is more than one bank can take, so the lane
  FIFOs drop events. Both pixels must still show a peak,
  ``ACCEPTED`` + ``DROPPED`` must equal the events sent, and the depth output
  must match the frame model.
