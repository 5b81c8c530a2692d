Mutant survivors of the top
===========================

The top's sign-off mutation check draws 50 mutants from the RTL (30 over all
modules, 20 in control logic) and runs the bench's list on each. Its run of
the bench as it stood, in ``build/signoff/wab_top/mutants``, passed with 28 of
30 caught, and two mutants survived::

   1,all,survived,,"rtl/wab_bank.sv:64: u_bank3.seed_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)"
   3,all,survived,,"rtl/wab_bank_log.sv:200: u_bank1.u_log.drain_room inverted in
     'drain_owed && (drain_ptr != log_tail) && drain_room', in the logic of u_bank1.u_log.drain_waiting"

Both were repeated on copies of the RTL, made with ``tests/cases/mutant_seed_bit6.sed``
and ``tests/cases/mutant_drain_room.sed``. These put the mutation in every bank,
where the draw had it in one. The bench was built in Verilator, as sign-off
builds it, and the mutants were also run in the draw's own mutated top
(``+signoff_mutant=N``).

Read hold sizing
----------------

``drain_waiting`` counts one cycle of the read hold for a drain read that is
owed, has an undrained slot and has room in the drain buffer. The mutant counts
it when there is no room instead. In most holds this moves the length by one
cycle within the one to three cycles that the interface specification allows,
and no bench check was finer than that. The case that shows is a drain read
waiting alone behind hits. The mutant then sizes the hold at zero, and
``hold_left`` wraps from 0 to 3, so ``host_rd_ready`` stays low for four
cycles. The ``protocol`` run does drain one bank behind hits, but only bank 2,
while the draw put the mutant in bank 1, and it does not time the holds.

The new ``read_hold`` run drains 48 records of each bank in turn after media
was held back, so the drain buffer and the reorder buffer are full when media
comes back. Every read hits one of the bank's waiting records, first with no
writes and then with 96 writes to the bank streaming in. A monitor fails any low
run of ``host_rd_ready`` over three cycles, the run fails when no hold occurs,
and the bench's scoreboard checks every record on media for loss, duplication
and order. On the design the longest hold is two cycles without writes and
three with them. On the draw's mutant, bank 1 fails::

   read hold bank 1 pass 0: 0 writes, 48 records drained in 137 cycles, 9 holds, longest 4
   MISMATCH cycle 2379: host_rd_ready low for 4 cycles with every read to one bank
   BENCH FAIL 28 mismatches

The copy with the mutation in every bank fails in all four banks (114
mismatches) when the RTL assertions are turned off, as they are in the draw. With
them on, the bank's own assertion that no hold starts with zero cycles fails
first. In the simulator that ``make bench`` uses, the run passes on the design
and fails on that copy.

Seed bit in the set hash
------------------------

``seed_q`` feeds only ``set_of``, where bit 6 is XORed into bit 4 of the set
number. The mutant's bank therefore swaps its sets in pairs (set ``s`` and set
``s ^ 16``), and the swap is the same for the set reads and writes of the index
unit, the lookups, the way valid bits and the sets that the drain notes for
releases. Lines that share a set in the design share one in the mutant. A test
of the kind that kills a hash fault, such as the ``boundaries`` run's 256 lines
packed four to a set of bank 3 under seed 0x0047, passes on the mutant, and so
do all twelve runs.

We proved it with a sequential equivalence run of ``wab_bank`` against the
mutated copy (``tests/cases/seed_proof/prove.sh``). Yosys reads both copies
with the index macro's simulation model as logic, turns the clock gates into
enables (``formalff -declockgate``) and the pins of the data and metadata
macros into ports, so those pins are compared and their read data is fed alike
to both. ABC's ``dsec`` then proves the two copies equal at every port in every
cycle, for every input sequence. The design starts at all zeros, and the
mutant starts in the renamed copy of that state. Its index macro model has its
rows swapped in pairs, and bit 4 is set in the registers that hold a set number
(``head_set_q``, ``work_set`` and ``held_set``). That start is one that a
power-up can give the mutant, because these registers and the macro have no
reset. Each later state of the mutant is then the renamed state of the design.
From equal zero starts the relation does not hold in the first cycle, and no
induction can find it. The run (``prove.sh /var/cache/wab/mutwork/prove_seed_bit6
tests/cases/mutant_seed_bit6.sed renamed``, one thread) took 21 minutes::

   K-step (K= 1,I=245):  Latches =     0. Nodes =      0. Time =  1218.48 sec
   Networks are equivalent.  Time =  1269.08 sec
   prove: equivalent

On the RTL of ``351f12a``, whose index unit has clock gates of its own, the
script first stopped before the proof: the two models exposed the macros'
pins as ports in different orders, and the ports are matched by order. The
model now exposes the five macros one at a time by instance name, so both
copies list their ports alike. The run then took 18 minutes::

   K-step (K= 1,I=246):  Latches =     0. Nodes =      0. Time =  1020.22 sec
   Networks are equivalent.  Time =  1062.68 sec
   prove: equivalent

and the read hold mutant, as the bad input, again ends apart::

   Networks are NOT EQUIVALENT.  Time =  1188.54 sec
   prove: not proved equivalent

The same script on the read hold mutant, as the bad input
(``/var/cache/wab/mutwork/prove_drain_room``), reports a difference and exits 1::

   Property DISPROVED in frame 8 using interpolation.  Time =     3.91 sec
   Networks are NOT EQUIVALENT.  Time =  1440.98 sec
   prove: not proved equivalent

The project's equivalence checker was tried first, on the RTL against a
synthesized mutant with the index macro model as logic. It pairs registers by
name or behaviour, found no relation for the swapped ones in 11 minutes and gave
no answer.

Results
-------

The sign-off run ``signoff run signoff/wab_top.toml --only
bench,coverage,mutants -j 4 --out /var/cache/wab/mutwork/signoff`` passed all
three checks, with the same draw::

   PASS  mutants      2 of 2 items passed, 371 s
         note: survivor 1 (all): rtl/wab_bank.sv:64: u_bank3.seed_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)
   3,all,caught,test=read_hold,"rtl/wab_bank_log.sv:200: u_bank1.u_log.drain_room inverted ..."

.. list-table::
   :header-rows: 1

   * - Item
     - Before (``build/signoff/wab_top``)
     - After (``/var/cache/wab/mutwork/signoff``)
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - ``u_bank1`` ``drain_room`` mutant
     - survived
     - caught by ``read_hold``
   * - ``u_bank3.seed_q[6]`` mutant
     - survived
     - survives, proved equivalent at the bank's ports
   * - Line coverage
     - 995 of 1,029
     - 995 of 1,029
   * - Branch coverage
     - 347 of 365
     - 347 of 365
   * - Bench runs
     - 12, all pass
     - 12, all pass (``read_hold`` 0.05 s)

Sign-off takes at most twelve bench runs, so ``read_hold`` took the place of
``backpressure`` seed 2, the random-media twin of seed 1. Each of the 51
mutants of the earlier draw was run against every one of the twelve old runs
(``/var/cache/wab/mutwork/oldmatrix``). Seed 2 caught 43, and none of them was caught by seed 2 alone. Coverage did not
change.

Not checked
-----------

- The seed proof covers the bank, from the all-zero start of the design and its
  renamed start in the mutant. It does not cover other starts or the
  assertions. Out-of-range reads of the write queue's arrays, which give an
  unknown value in simulation, are fixed to constants alike in both models.
- Sign-off still lists the seed mutant as a survivor, because its own proof
  gave no answer within its time. The bar of 26 of 30 is met with it.
- ``read_hold`` checks the bound on a hold's length, not its exact length. A
  hold that the mutant lengthens from one cycle to two (a log write waiting
  while the drain buffer is full) passes it.
- The ``read_hold`` run has passed on the RTL from zero, all-ones and random
  starts, but not yet on netlists (sign-off's gate-level check was not part
  of this run).

Mutant survivors of the partitions
==================================

The mutation checks of ``wab_bank`` and ``wab_seq`` draw their own mutants from
each partition's RTL and run the partition's bench list, which is the top's
bench with the partition standing as ``dut.u_bank0`` or ``dut.u_seq``. On the
clean build of 8cf17e9 (``runs/signoff/wab_bank.txt`` and ``wab_seq.txt``) the
bank left one survivor and the sequencer eight. We traced each one in the
draw's mutated netlist (``mutants/mutated.v``) to the flop or write port that
it changes, and ran it in the check's own mutated build (``+signoff_mutant=N``)
and, where it helps, in a copy of the RTL made with a sed script. The sequencer
mutants below are numbered as in its draw, and the bank mutant as in the bank's.

Two new phases of the ``epochs`` run kill two of them, and the existing bench
fails on a third in four-state simulation. Five are proved equivalent, and one
is left.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - seq 6
     - bank 1 never eligible for the entry after the target while another bank
       is selected
     - killed by ``epochs`` (one-record epochs)
   * - seq 24
     - bit 8 of entry 4's incremented count lost
     - killed by ``epochs`` (epochs of 280 records)
   * - seq 22
     - ``valid_q[9]`` of the reorder buffer high in every cycle after reset
     - fails the bench in four-state simulation, survives the two-state check
   * - seq 29
     - entry 16's count resets to 64
     - proved equivalent at the epoch table's ports, for every input
   * - seq 104
     - entry 10 opens with its old count plus one
     - proved equivalent at the epoch table's ports under its input rules
   * - seq 101
     - ``arrive_valid_q`` of the reorder buffer not reset
     - proved equivalent at the reorder buffer and media port, for every input
   * - seq 103
     - ``flight_valid_q`` of the reorder buffer not reset
     - proved equivalent at the reorder buffer and media port for resets of at
       least 8 edges
   * - bank 23
     - bit 3 of the epoch index in write queue entry 4 inverted
     - proved equivalent at the bank's ports
   * - seq 95
     - ``last_read_bank_q`` of descriptor ring 1 inverted
     - left, see below

Drain across one-record epochs (seq 6)
--------------------------------------

The selector registers two eligibility masks a cycle ahead: one for the head
entry and one for the entry after it, used in the cycle in which the head
retires. The mutant clears bank 1's bit of the second mask whenever bank 1 is
not the bank being selected. When an epoch's last record is taken from another
bank and bank 1's head holds the next epoch, the retire cycle then has no
candidate, and one drain cycle is lost at each such change of epoch. With
epochs of many records this is rare, so no run saw it.

The ``epochs`` run now writes 400 one-record epochs, each in the bank after
the one before, with media held back until the table is full, and then counts
media acceptances over 300 cycles. The plan has selection move on to the next
entry in the same cycle as a retirement, so the run holds the drain to the
workload's goal of 95%. The design drains in every cycle, and the draw's mutant
fails (``/var/cache/wab/mutwork/signoff_seq/mutants/runs/6.log``)::

   FIGURE one_record_epochs_drain_pct 81
   MISMATCH cycle 1558: one-record epochs drained in 81% of cycles
   BENCH FAIL 1 mismatches

Epoch counts of 256 and more (seq 24)
-------------------------------------

Each table entry counts its unselected records in 11 bits. The mutant drops bit
8 of entry 4's incremented count, so the count falls from 255 to 0 when the
epoch's 256th unselected record arrives. Only the ``capacity`` run held that
many (316 records of its first epoch with media stalled), and its first epoch
sits in entry 0.

The ``epochs`` run now writes 24 epochs of 280 records, a third of them undo,
spread over the four banks. Media is held back for the first 350 cycles and
then drains while the writes stream on, so each epoch is fully written before
its drain begins, and the 24 epochs in a row pass through every table entry.
The bench checks its own reach: every epoch must have had at least 269 records
short of media at once (256 plus the 12 reorder buffer entries and the media
register), and on the design each had all 280. On the draw's mutant the epoch
in entry 4 retires early, and the durable status runs ahead of media::

   MISMATCH cycle 5950: stat_durable_epoch 080e reported early (durable is 080d)
   BENCH FAIL 10956 mismatches

The two phases add about 7,500 cycles to the ``epochs`` run, which now takes
8,914 cycles (0.15 s in a build like the mutation check's).

Unreset valid bit in the reorder buffer (seq 22)
------------------------------------------------

The mutant makes ``valid_q[9]`` of the reorder buffer high in every cycle after
reset, so entry 9 is valid with ``granted_q`` clear from reset until it is
first allocated, and again after each time it is popped. Its bank field
``bank_q[9]`` has no reset. In two-state logic a phantom entry 9 asks for a
grant only while its bank has a line waiting, and every such line belongs to a
real ungranted entry with a lower index, which wins. After a pop, entry 9 keeps
``granted_q`` set and asks for nothing. So with banks that announce only the
lines they were asked for, no port can show it.

In four-state simulation ``bank_q[9]`` is unknown after power-up, so entry 9's
request and the grant are unknown from the first cycle after reset, and the
unknown grants spread into the banks' drain buffers. The project's simulator
runs four-state, and the existing bench fails on the RTL copy made with
``tests/cases/mutant_rob_valid9.sed``. The ``workload`` run, which ``make
bench`` runs, stops draining::

   MISMATCH cycle 2714: workload below 95% of cycles: write 1 drain 0 lookup 100
   MISMATCH cycle 10716: 317 records never reached media, 0 reads unanswered
   ERROR: .../wab_seq_rob.sv:238: more drain-ready lines than the bank buffer holds

and so does ``epochs`` (lone writes never become durable). The sign-off check
builds its mutants in a two-state simulator, so it still counts seq 22 as a
survivor. We did not prove the two-state equivalence, which needs the drain
handshake's rule as an assumption.

Proofs of equivalence
---------------------

``tests/cases/mutant_proofs/prove.sh OUT NAME`` builds a miter of one or two RTL
modules against a copy with the mutation (the sed scripts beside it), with both
copies on the same inputs from the all-zero start. Its output rises when an
output of the group differs or when the stated relation between the two
copies' registers fails. The script first searches 8 cycles from the start
for a difference (ABC's ``bmc3``) and then proves by induction that the
relation and the outputs hold in every cycle after one in which they hold
(``ind``). The relation names the registers in which the copies may differ and
when, which is the whole argument of each proof, so the engine only has to
check it. Yosys turns the clock gates into enables and ties the clock net low
once every flop is on the global clock, so each gate's latch passes its own
cycle's enable. ``tests/cases/mutant_proofs/bank_prove.sh`` proves a whole bank
copy the way ``seed_proof`` does (ABC's ``dsec``), with the metadata and index
macros as their simulation models and the line macros' pins as ports.

The mutated logic reaches the sequencer's ports only through the outputs that
each miter compares (the epoch table's outputs, and ``rob_free``,
``drain_grant``, ``media_wr_*``, ``release_valid`` and ``accept`` of the reorder
buffer with the media port). A group that is equivalent for every input is
therefore equivalent at the sequencer's ports, and one proved under input rules
is equivalent there wherever the rest of the sequencer and the top keep those
rules.

- **seq 29.** The mutant resets entry 16's count to 64. A count is read only
  through its entry's live flag (retirement needs the target live), and opening
  an entry loads its count, so the count of an entry that is not live never
  matters. The relation lets entry 16's count differ while it is not live and
  holds the head pointer one-hot or zero
  (``prove.sh /var/cache/wab/mutwork/proofs/final_seq29 seq29``)::

     No output asserted in 8 frames. Resource limit reached (conf limit 0). Time =     0.12 sec
     Networks are equivalent.  Time =     1.43 sec
     prove: seq29 equivalent

- **seq 104.** The mutant loads entry 10's old count plus one when it opens,
  instead of the opening descriptor's 1. The two agree when the entry opens from
  a zero count with a descriptor. The top sends ``ep_open`` only with the
  descriptor of the record that opens the epoch (``open_epoch`` implies
  ``send`` in ``wab_top_write_front.sv``, and the interface specification
  states that every epoch is opened by a record), and under the table's own
  assertions an entry that is not live keeps a zero count. The miter takes
  these as its input rules from the first reset on: the table's six assertions,
  judged on the unchanged copy, and ``ep_open`` only with ``desc_valid``. Its
  relation adds what makes them inductive: a zero count in every entry that is
  not live, the open pointer one-hot at its index, and a retiring head closed
  and empty (``prove.sh /var/cache/wab/mutwork/proofs/final_seq104 seq104``)::

     No output asserted in 8 frames. Resource limit reached (conf limit 0). Time =     0.38 sec
     Networks are equivalent.  Time =    44.92 sec
     prove: seq104 equivalent

  Without the input rules the copies part (``seq104_free``, the bad input of
  this script), because an ``ep_open`` with no descriptor gives the mutant's
  entry a count of 1 that no selection drains, so that epoch never retires. The
  difference needs 12 cycles, so this run searched 16 (``PROOF_DEPTH=16``)::

     Output 0 of miter ".../final_seq104_free/miter" was asserted in frame 12. Time =     0.51 sec
     prove: seq104_free differs from its mutant

  So seq 104 can change the sequencer's ports, but only under inputs that the
  top never gives, and no bench of the top can reach it.

- **seq 101.** The mutant keeps ``arrive_valid_q`` of the reorder buffer out
  of reset, so right after a reset edge it may still show the last grant in
  flight. At that point every entry is invalid. The arrival only marks an
  invalid entry filled and loads its line into the media port's entry, and an
  entry is cleared when it is allocated. The relation lets ``arrive_valid_q``
  differ while no entry is valid, ``filled_q`` differ in invalid entries, and a
  stored line differ in entries that are not both valid and filled, since only
  those are read. The head and tail pointers stay one-hot or zero. No input
  rule is needed (``prove.sh /var/cache/wab/mutwork/proofs/seq101 seq101``)::

     No output asserted in 8 frames. Resource limit reached (conf limit 0). Time =     1.52 sec
     Networks are equivalent.  Time =   275.00 sec
     prove: seq101 equivalent

- **seq 103.** The mutant keeps the grant pipeline ``flight_valid_q`` out of
  reset. After the first reset edge no entry is valid, so no grant is asked for
  and the pipeline fills with zeros within three more edges, while
  ``arrive_valid_q`` is held low. Meanwhile the mutant may load the drain input
  register, which is read only in the cycle after a grant's line lands there.
  After a reset shorter than four edges a stale grant could still arrive and
  mark a new entry filled, so the miter takes the specification's minimum reset
  of 8 edges as its input rule. Its relation lets the pipeline differ in the
  first three edges of a reset, with every entry invalid and the unchanged
  copy's pipeline clear, lets the drain input register differ while
  ``arrive_valid_q`` is low and no entry holds a line, and lets a stored line
  differ in entries that hold none
  (``prove.sh /var/cache/wab/mutwork/proofs/seq103 seq103``)::

     No output asserted in 8 frames. Resource limit reached (conf limit 0). Time =     0.23 sec
     Networks are equivalent.  Time =   202.89 sec
     prove: seq103 equivalent

  The first tries of both reorder buffer relations failed their induction step,
  on states that no reset reaches: a head pointer with several bits set, a
  reset already seven edges long with valid entries, and drain data loaded
  under ``scan_en``. Each term above closes one of them.

- **bank 23.** The epoch index of a record is written into the metadata macro
  (bits 60 to 56 of the word) and never read back: the drain takes only the
  address, ID and kind, and lookups read the index and line macros. The mutant
  inverts bit 3 of that field in write queue entry 4. Sign-off's rule for
  RAM-only changes covers idle pins and unused reads, not write data that no
  read uses, so it kept the mutant. ``bank_prove.sh`` models the whole bank with
  the metadata and index macros as logic. Once the unread metadata bits are
  taken out, nothing of the epoch index field is left in either model, and
  the two AIGs are the same file. dsec confirms it
  (``bank_prove.sh /var/cache/wab/mutwork/proofs/bank23
  tests/cases/mutant_proofs/mutant_queue_eidx.sed``)::

     No output asserted in 8 frames. Resource limit reached (conf limit 0). Time =     3.64 sec
     Networks are equivalent.  Time =    14.82 sec
     prove: equivalent

  As its bad input, a copy whose write queue reports a match exactly when no
  entry matches (``mutant_queue_match.sed``) is found apart at once::

     Output 0 of miter ".../bank23_match/..._miter" was asserted in frame 4. Time =     1.00 sec
     prove: the mutant differs

  From ``351f12a`` on, which puts clock gates on the bank's index unit, the
  bank's draw numbers the same mutant (bit 3 of ``eidx_q`` in write queue
  entry 4, ``rtl/wab_bank_write_queue.sv:133``) 25. Both runs above were
  repeated on the RTL of ``351f12a``: the mutant is proved equivalent (no
  output asserted in 8 frames in 87 s, then "Networks are equivalent"), and
  the bad input differs in frame 4.

Descriptor read arbitration (seq 95, left)
------------------------------------------

Banks 2 and 3 share one descriptor macro, and when both rings want a row read
in the same cycle, ``last_read_bank_q`` makes the reads alternate. The mutant
inverts the flop's output, which also feeds its own hold path, so the flop
toggles in every cycle without a read. The mutant then still alternates after
an odd number of cycles without a read and repeats the same bank after an even
number, including none. A repeated read delays the other bank's row by one
cycle, which its four-entry head buffer covers, because a bank asks for a row
while it still holds two descriptors. We ran scratch variants of the bench (not
kept) that drain 100 to 400 records of banks 2 and 3 from their rows, with 300
more writes to those banks streaming in at once in six bank patterns. The
mutant drained in the same number of cycles as the design in every pattern,
within two cycles either way for random banks. The arbitration only moves
which of two banks' rows arrives first, which changes the order of
``drain_req`` within an epoch, and that order is free at the top's ports. The
mutant is not equivalent at the sequencer's ports, so no proof applies, and we
found no behaviour of the specification that shows it. It stays a survivor.

Results
-------

The three sign-off runs below were made on commit af0cf78 (the bench with the
two new phases), each with its own output folder:

- ``signoff run signoff/wab_bank.toml --only bench,mutants -j 2 --out /var/cache/wab/mutwork/signoff_bank``
- ``signoff run signoff/wab_seq.toml --only bench,mutants -j 2 --out /var/cache/wab/mutwork/signoff_seq``
- ``signoff run signoff/wab_top.toml --only lock,design,bench,coverage,mutants -j 2 --out /var/cache/wab/mutwork/signoff_top``

All checks passed (SIGNOFF PARTIAL, as ``--only`` leaves the rest out). The
sequencer's run::

   PASS  bench        15 of 15 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 270 s
   6,all,caught,test=epochs,"rtl/wab_seq_selector.sv:77: 'keep_valid[b] && (keep_eidx[b] == target_after)' stuck at 0 ..."
   24,all,caught,test=epochs,"rtl/wab_seq_epoch_table.sv:92: u_table.count_plus[217] stuck at 0 (Yosys's $add, pin Y, bit 8 of 11)"

.. list-table::
   :header-rows: 1

   * - Item
     - Before (clean build of 8cf17e9)
     - After (``/var/cache/wab/mutwork/signoff_*``)
   * - ``wab_seq`` mutants caught, all modules
     - 26 of 30
     - 28 of 30 (survivors 22, 29)
   * - ``wab_seq`` mutants caught, control logic
     - 16 of 20
     - 16 of 20 (survivors 95, 101, 103, 104)
   * - ``wab_bank`` mutants caught, all modules
     - 29 of 30
     - 29 of 30 (survivor 23)
   * - ``wab_bank`` mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - ``wab_top`` mutants caught, all modules and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor ``u_bank3.seed_q[6]``, proved above)
   * - ``wab_top`` line and branch coverage
     - 995 of 1,029, 347 of 365
     - 995 of 1,029, 347 of 365
   * - Survivors proved equivalent, at the level named above
     - none
     - seq 29, 101 (any input), seq 103 (resets of 8 edges or more), seq 104
       (the table's input rules), bank 23
   * - ``epochs`` run
     - 1,368 cycles
     - 8,914 cycles

Sign-off still counts every survivor above, because its own proofs stop after a
few hundred conflicts and its bench runs in two-state logic. ``make bench``
(the ``workload`` run, with the simulator held to one thread) passes on the
design.

Not checked
-----------

- The new phases have run on the RTL from zero, all-ones and random starts and
  four-state in the project's simulator. Sign-off's gate-level check then
  passed with them on the working build's netlists of both partitions
  (``signoff run signoff/wab_seq.toml --only gatesim -j 2 --out
  /var/cache/wab/mutwork/signoff_seq_gatesim``, 24 of 24 items, and the same
  for ``wab_bank``, 24 of 24). On the top's final netlists, base and change
  order (the working build, whose layouts equal release 1.0's), it passed
  too (``signoff run signoff/wab_top.toml --only gatesim -j 6``, 24 of 24,
  and the same for ``wab_top_eco``).
- seq 22 has no two-state proof, and seq 95 is left with no test and no proof.
- All proofs of ``prove.sh`` were repeated with the committed scripts into
  ``/var/cache/wab/mutwork/proofs/final_*`` with the same verdicts (seq101
  273 s, seq103 200 s).
- The miters compare groups of modules, not the whole sequencer, and start from
  all zeros. Their input rules for seq 103 and 104 are the specification's
  minimum reset and the top's ``ep_open`` rule, which no sequencer-level bench
  checks. The ``ep_open`` rule is also what the RTL assertions of the epoch
  table state, and they pass in every bench run.
- The four-state failure of seq 22 rests on the simulator's reading of an
  unknown index as unknown. In two-state logic, as in silicon, the phantom
  entry never wins a grant.
