==================================================
Write-ahead persistence buffer: verification notes
==================================================

The buffer is verified at its top-level ports by a self-checking testbench
(``tb/wab_tb.sv``) written from the interface specification. The bench keeps
its own model of every record, epoch and read, and checks each result on
``host_rsp``, ``media_rd``, ``media_wr`` and the status outputs against it as
it happens. It also carries assertions on the handshakes and reset, and the
RTL carries its own assertions inside the banks, the sequencer and the top
(drain bus, lookup answers, credits, slot and index state). The numbers and
rules that the bench checks are those of the interface specification, and
they are not repeated here.

Testbench runs
==============

Each run is chosen with ``+test=NAME`` and, where given, ``+seed=N``. The
twelve runs below are the bench's list, and all of them pass on the RTL as it
stands. Sign-off takes at most twelve runs, so the ``read_hold`` run took the
place of ``backpressure`` seed 2 (``runs/mutants.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives
   * - ``workload``
     - a write and a read offered in every cycle with addresses spread over the
       banks and media ready, and prints the workload figures
   * - ``backpressure`` (seeds 1 and 3)
     - random traffic with ``media_wr_ready`` random in every cycle, and bursts
       of back-pressure
   * - ``reset`` (seeds 1 and 3)
     - resets at the minimum length in mid-traffic, from a full buffer with
       media stalled, again before the readys rise, and an access in the first
       cycle after reset
   * - ``errors``
     - stale writes, bad closes, unknown config registers, set and clear of
       ``stat_error`` in one cycle, refused seed changes, a seed change exactly
       4 cycles after the last media acceptance, and every bit of the epoch age
       compare
   * - ``epochs``
     - a lone closed write in each bank, the last line of a closed epoch held
       in the media output register, an epoch drained while open, a late write
       to a closed epoch, a full epoch table, the epoch wrap, the first
       write after reset at 0x9000 and 0xFFFF, 400 one-record epochs over
       rotating banks drained at 95% of cycles or more, and 24 epochs of 280
       records each, so that every epoch table entry counts past 256
   * - ``capacity``
     - distinct lines into the first full index set, one bank full with media
       stalled, a line streamed into one bank while it is read in every cycle,
       a full epoch table, and more than 256 writes to one bank
   * - ``sets``
     - five lines of one set rewritten while they drain, random supersedes
       mixed with releases, a write and a read of one line in one cycle, and
       every read to bank 0
   * - ``protocol``
     - the six cases of the protocol models, and a bank draining while every
       read hits one of its waiting records
   * - ``boundaries``
     - epochs one bit apart at every position in both directions and around
       half the range, a descriptor ring filled to 256 behind an older epoch,
       and 256 lines packed four to a set under a seed that uses every hash bit
   * - ``read_hold``
     - each bank in turn drains 48 records after media was held back, while
       every read hits one of its waiting records, first alone and then with
       96 more writes to the bank streaming in. Every low run of
       ``host_rd_ready`` must last one to three cycles, since only that bank
       asks for holds, at least one hold must occur, and every record must
       reach media within 3,000 cycles. The run then has the workload's
       traffic for 2,700 cycles with every read on one of the 32 redo lines
       written last, so that nearly every read hits, and ends with 2,700 more
       cycles with every read on one of the four written last. It prints the
       write, drain and lookup rates of the last 2,400 cycles of each window
       (goals of 95% each)

Every run also prints ``FIGURE durable_lag_max``, the largest number of cycles
by which the durable status lagged the later of the two edges that make an
epoch durable. The bench fails any lag over 4 cycles (``DURABLE_LAG``), the
bound of the interface specification. Since the status is registered once more
in the top, the figure is 4 in the ``errors``, ``epochs``, ``capacity``,
``sets``, ``boundaries`` and ``read_hold`` runs, 3 in the others and 0 in the
``protocol`` run. Before that register it was at most 3, so the bench now sits
exactly at the bound.

The RTL assertions are not judged until two reset edges in a row have passed
(``checks_armed`` in every module that has assertions). A gate-level run of one
partition starts the other levels' RTL from a random or all-ones state, and
before the guard the top's credit assertions fired at the first edge, before
the reset pipeline had cleared anything. The guard's counter has a power-up
value for simulation only, and synthesis drops it with the assertions. The
bench runs pass from zero, random and all-ones starts, and so do the
gate-level runs of sign-off for the bank and the sequencer (three random starts
and all ones, on the synthesized and the routed netlists). The ``read_hold``
run has passed from these starts on the RTL only, since no gate-level run has
been made with it yet.

Reset from an unknown state is checked by a short four-state simulation
(``tests/fourstate/wab_fourstate_tb.sv``) on the RTL and on netlists. It starts
with every flop unknown, holds ``rst_n`` low for 8 edges and then runs light
traffic, and it checks each control output from the edge given in the
interface specification (edge 2 for the readys and valids, edge 5 for
``stat_error``). Checked from edge 2, ``stat_error`` is unknown at edges 2 to
4, which is why the specification gives it a later edge
(``runs/own_checks.rst``).

Mutants
=======

The sign-off mutation check of the top draws its mutants from the RTL and runs
the bench's list on each. With the list before ``read_hold`` it left two
survivors of its draw. An earlier run, before the ``boundaries`` run existed,
left three more: one in a descriptor credit compare of the top's credit
counters and two in the epoch age compare of the write front end. Each of those
was put in by hand and the ``boundaries`` run fails on it (a descriptor sent
without a credit, and a lost record). The two later survivors were settled as
below, and ``runs/mutants.rst`` records the runs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Outcome
   * - ``drain_room`` inverted in ``drain_waiting`` of ``u_bank1``'s log
       (``wab_bank_log.sv``)
     - Killed by ``read_hold``. ``drain_waiting`` only sizes a read hold. When
       a drain read is the only waiting work and the drain buffer has room,
       the mutant sizes the hold at zero cycles, and the hold counter then
       wraps to a hold of four cycles. The interface specification allows one
       to three, so the run fails with ``host_rd_ready`` low for 4 cycles.
   * - ``u_bank3.seed_q[6]`` inverted (``wab_bank.sv``)
     - Proved equivalent. Bit 6 of the bank's copy of the seed feeds only its
       set hash, where it is XORed into the set number. The mutant maps every
       set of that bank to another set, the same way for writes, lookups and
       releases, so the same lines share a set and no port can show it. A
       sequential equivalence run of the bank against the mutant proves this
       (``tests/cases/seed_proof/prove.sh``). The ``boundaries`` run, which
       packs lines four to a set of bank 3 under a seed with bit 6 set, passes
       on the mutant as it must.

The partitions' own mutation checks draw from each partition's RTL. The
bank's left one survivor and the sequencer's eight. The two new phases of
``epochs`` kill two of the sequencer's (a bank left out of the next epoch's
eligibility, and a lost bit of an epoch count). Five are proved equivalent by
miters under ``tests/cases/mutant_proofs/``, among them the bank's (an epoch
index bit that is written to the metadata macro and never read back). A
reorder buffer valid bit stuck high after reset fails the bench in the
four-state simulator but not in sign-off's two-state one. The last, a
descriptor ring's read arbitration flop inverted, only reorders records
within an epoch, which the specification leaves free, and stays a survivor.
``runs/mutants.rst`` gives each with its runs.

The ``protocol`` run catches a hold that is cut altogether. With one bank's
``rd_hold`` tied low it leaves 47 of that bank's 64 records off media after
1,500 cycles, where the bank as built drains them in about 250.

Error mask revisions
====================

The error mask revisions are verified on the patched copy that
``make error-mask-sources`` builds (``eco/README.rst``). The patched bench
models the mask in the same way as the error bits, so every cycle checks
``stat_error`` against the mask of the packets accepted before each offending
transfer. Sign-off takes at most twelve runs, so the mask cases extend two of
the existing runs rather than adding runs of their own. Every earlier case
stays in and passes on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Mask cases
   * - ``errors``
     - packets to registers 2 and 3, each bit masked and unmasked with the
       other three events right behind the mask packet, an offence right
       before and right after the packet, ``ERROR_CLEAR`` right before and
       right after it, two mask packets back to back, and all four bits at
       once. Then 24 mask packets in random traffic, each with offences of
       random bits right before and after it and a clear before two of every
       three.
   * - ``reset`` (seeds 1 and 3)
     - a nonzero mask written in mid-traffic before each of the six resets,
       an offence of every bit after each reset, and in two rounds a mask
       packet taken as the first write after reset with offences right behind
       it

Media is held while the test's own offending transfers go in, so that each
``HASH_SEED`` packet among them is refused for certain, and generated writes
pause meanwhile, since with media held a record that took the last credit
would stop the write channel. In the ``errors`` run, 28 offences came right
before a mask packet and 54 right after one (``bench_mask_offences_before``
and ``bench_mask_offences_after``), and the run fails below 16 of either.
Run by ``make error-mask-bench``, the patched design passes design, bench,
coverage and mutants. Line coverage is 1,000 of 1,034 and branch coverage 350
of 368, with every line and branch of the mask covered. Sign-off's own draw
caught 29 of 30 and 20 of 20 in control logic, and its survivor is the bank's
``seed_q[6]`` proved above. No mutant of either draw fell in the mask logic.

``make error-mask-mutants`` runs the bench's list in the simulator of
``make bench`` on each of the 14 mutants in ``tests/mask/``: each mask bit
stuck at 0 and at 1 where it meets its event, the decode of register 3
instead of 2, no mask write, register 2 setting ``stat_error[2]`` again, the
mask without its reset, loaded from value bits [4:1], and seen one cycle
late. Each is killed by a ``reset`` run, the first of the list that writes a
mask, and each also fails the ``errors`` run alone. That simulator starts in
four states, where the mutant without a reset shows as an unknown
``stat_error`` at once. With registers starting at zero it passes ``errors``,
but both ``reset`` runs still fail on it, because the offences after a reset
find the old mask. The own mutants were not run in the two-state simulator of
sign-off.
The target fails when a mutant survives. A script that only changed a
comment survived every run and made it fail, and a script that changes
nothing fails it too.

RTL freeze
==========

The RTL is frozen at commit 2638417, the durable status register in the top.
No commit since has touched ``rtl/`` (``git log 2638417..HEAD -- rtl/`` is
empty), so every layout and sign-off run from then on is of that RTL. The RTL
commit just before it, 3f0f1cf, only adds the assertion guard above, and the
synthesized sequencer netlist is byte for byte the same with and without it.

Not covered
===========

- Sign-off's mutation checks count seven survivors in the partitions'
  draws: the bank's 25 (23 before ``351f12a``) and the sequencer's 29, which the project proves
  equivalent, the sequencer's 22, which only four-state simulation kills, the
  descriptor ring's arbitration flop (95), for which no test at the ports was
  found, and the sequencer's control mutants 101, 103 and 104, which
  ``runs/mutants.rst`` proves equivalent at the reorder buffer and media port
  (103 for resets of at least 8 edges) and at the epoch table's ports under
  its input rules (104). The records of ``runs/read_hits_signoff.rst`` and
  ``runs/newest_reads_signoff.rst`` both list 101, 103 and 104 among the
  sequencer's survivors (``runs/signoff/wab_seq.txt``).
- The top's control draw has a survivor in the bank's macro order
  (``runs/signoff/wab_top.txt``, 99; 98 before ``351f12a``): ``drain_owed`` stuck at 1 where it puts
  a drain read ahead of the log write, so that every ready drain read goes
  first. Function is unchanged and only the rates move: in the simulator, on
  the RTL of ``351ddaf``, all twelve runs pass, with ``read_hold``'s two
  windows at 98, 98 and 99% and at 98, 98 and 98%, and the workload run at
  100, 98 and 99%. The bench fails no run on a rate, and it is
  held unchanged while the layouts change, so no test kills this mutant.
- The read hold's exact length is not checked at the ports. The ``read_hold``
  run checks the bound of one to three cycles, and other runs check its effect
  on write progress and the rates, so a fault that moves a hold by one cycle
  within the bound still passes.
- The seed mutant is proved equivalent at the bank's ports, from the all-zero
  start of the RTL and with the clock gates read as enables. The top only
  connects those ports and was not part of the run.
