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
