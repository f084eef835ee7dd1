Write pick against revision B
=============================

The write pick of the stripe decides in every cycle which queued entry drives
the bank pins and retires, and the replay sequencer decides in the same cycle
whether a read is issued. Revision B reschedules that pair of decisions in one
case: a write refused 16 times takes its bank, and the read waits a cycle
(specification, Revision B). This chapter matches the two forms path for path,
following the method of *Verification of Scheduling in High-level Synthesis*
(Karfa, Mandal, Sarkar, Pentakota and Reade, ISQED 2006), section Verification
Algorithm. The RTL of revision A in ``rtl/`` is machine M0 and the patched RTL
of ``make revb-rtl`` is machine M1.

The match here is stricter than the paper's. The paper allows a path of one
machine to be matched by a longer or shorter path of the other, since a
scheduler may merge or split steps. The pick must match cycle for cycle, so a
pair of paths is accepted only when both take one cycle and give the same
values to every shared register and bank pin.

Machines
--------

Both machines are written as finite state machines with data paths. The
variables are the registers of the write queue and the replay sequencer, and
the inputs are the stripe's write, request and grant registers and the output
FIFO's ``word_sent``.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - In M0
     - In M1
   * - Queue entries
     - ``valid``, ``below_mark``, ``entry_skip``, ``entry_band``,
       ``entry_bank``, ``entry_row``, ``entry_data``, ``entry_tag``, the age
       pairs
     - yes
     - yes
   * - Queue results
     - ``credit``, ``arrived``, ``part_done``, ``refused``, ``band_hold``
     - yes
     - yes
   * - Sequencer
     - cursor, request queue, ``room``, ``read_band``, ``read_mark``,
       ``read_enable``, read rows, ``credit``
     - yes
     - yes
   * - Revision B
     - ``wait_count`` (5 bits), ``level_high`` (1 bit)
     - no
     - yes

The bank pins (``write_enable``, ``write_row``, ``write_data``) and the read
enables, rows and credits are the outputs of each path.

Cutpoints
---------

Every decision of the pick is taken inside one cycle, so M0 has a single
control state, the cycle boundary, which is also its reset state. Step 1 of the
algorithm places a cutpoint there, and every computation of M0 is a
concatenation of one-cycle paths from that cutpoint back to itself. M1 is cut
at the same boundary (step 3). ``wait_count`` and ``level_high`` are kept as
data variables of M1, so the takeover shows as a condition on a path and not as
a control state of its own.

The state pair (M0 at the boundary, M1 at the boundary) corresponds when the
shared registers that the core reset clears hold the same values, and so do the
fields and age pairs of every valid queue entry, the fields of a valid cursor
and those of every valid request queue entry. Fields of empty slots are never
read. Both machines reach a corresponding pair from the core reset, which in M1
also clears ``wait_count`` and ``level_high``.

Paths
-----

Each path is named by its condition of execution, written over the state at the
start of the cycle. The pick gives three outcomes and the sequencer two, so M0
has six paths. Each cycle takes one of the first three rows below and one of
the last two.

.. list-table::
   :header-rows: 1

   * - Path
     - Condition of execution
     - Data transformation on the shared registers and pins
   * - Empty
     - ``valid`` is 0
     - No bank write. ``credit`` is cleared, ``part_done`` takes ``arrived``,
       ``refused`` and ``band_hold`` are cleared.
   * - Retire
     - ``eligible`` is not 0
     - ``pick`` is the eligible entry that no eligible entry is older than.
       The bank pins take its bank select (unless it is a skip), row and data,
       its ``valid`` bit is cleared and ``credit`` is set. ``refused`` and
       ``band_hold`` take the state of the oldest entry.
   * - Hold
     - ``valid`` is not 0 and ``eligible`` is 0
     - No bank write, ``credit`` is cleared, ``refused`` and ``band_hold``
       take the state of the oldest entry.
   * - with Issue
     - ``(cursor_valid or (start and not start_seam)) and room != 0``
     - ``read_enable`` takes the read's bank selects, the rows, cursor and
       ``read_mark`` advance, ``room`` goes down by one, a starting request
       leaves the request queue.
   * - with No issue
     - the negation of Issue
     - ``read_enable`` is cleared, the cursor, rows and ``read_mark`` hold,
       and a seam at the head, if there is one, is carried out and clears
       ``read_mark`` and every ``below_mark`` flag.

In all six paths the arriving write takes the lowest free slot, the age pairs
record it, ``arrived`` counts a closed part and ``room`` counts ``word_sent``.
Outside a seam cycle every ``below_mark`` flag takes the compare of its
entry's row (or the arriving row) with ``read_mark``.

Revision B changes one expression of these paths and adds one register update:

* ``issue`` becomes ``issue and not take_bank``, where ``take_bank`` is
  ``wait_count[4] and level_high``.
* ``wait_count`` is cleared on a takeover, counts up on a refusal below 16,
  holds in a band hold cycle and is cleared otherwise.

The expressions of ``eligible``, ``pick``, ``oldest``, the bank pin select,
``part_done``, ``refused`` and ``band_hold`` are the same text in both
machines. Their normal forms are therefore equal without any rewriting, which
is the easy case of the paper's normalisation.

Matching
--------

Step 2 takes each path of M0 and looks for it in M1 from the corresponding
state. Every condition of M1 is the M0 condition conjoined with either
``take_bank`` or its negation.

.. list-table::
   :header-rows: 1

   * - M0 path
     - M1 path, ``take_bank`` low
     - M1 path, ``take_bank`` high
   * - Empty, Retire or Hold, with No issue
     - same condition, same transformation
     - same transformation (the read was not going to be issued)
   * - Empty, Retire or Hold, with Issue
     - same condition, same transformation
     - **differs**: no read is issued, ``read_enable`` is cleared, the cursor,
       rows, ``read_mark`` and ``room`` hold, and a starting request stays in
       the request queue

The update of ``wait_count`` splits each M1 path three ways (refused, band
hold, other), but ``wait_count`` is read only by ``take_bank`` and by its own
update, so the split changes no shared register or pin. Step 4 runs the other
way and finds every M1 path with ``take_bank`` low in M0 with the same
condition, less the ``take_bank`` term.

The two machines therefore differ on exactly one path, the takeover with a read
to issue. No extension of that path helps: in the next cycle M0 has issued one
more read than M1, so the following paths start from states that no longer
correspond, and the outputs differ in time from then on. This is the intended
change of revision B (specification, Revision B, and its cycle table).

Reaching the takeover
---------------------

The forms are equivalent cycle for cycle on every computation that never raises
``take_bank``, which needs ``wait_count`` to reach 16. That is ruled out for
legal traffic in three ways:

.. list-table::
   :header-rows: 1

   * - Check
     - Claim
     - Scope
   * - ``make revb-formal``, task ``port_bound``
     - ``wait_count`` is at most 2
     - Proved by k-induction for every input sequence at the stripe's ports
       that the proof's assumptions allow, among them requests of whole groups
       and seams only after the band's writes have retired. Task
       ``port_reach`` reaches 2.
   * - ``make revb-bench``
     - ``wait_count`` is at most 1, no takeover
     - Every bench run of the bridge, a monitor in each stripe's queue
   * - ``make lockstep`` with ``LOCKSTEP_RTL=build/revb/rtl``
     - M1 equals M0 in every cycle
     - Every bench run, comparing the pick vector, the bank pins, the
       read enables and rows, and every output of the four stripes and of the
       bridge

The proof covers the whole state space under its assumptions, while the bench
and the lockstep run cover only the traffic that they generate. The takeover
path itself is exercised with traffic that the bridge never sends: by the cycle
model's ``pick_revision_b`` variant, which lowers the limit to 0 (models
chapter, Revision B), by the ``takeover`` and ``cover`` tasks of
``make revb-formal``, and by the directed stripe bench of ``make revb-bench``.

You repeat the three checks with ``make revb-formal``, ``make revb-bench`` and
``make lockstep LOCKSTEP_RTL=build/revb/rtl``. Run record 009 gives their
results for this revision.

A restructured pick
-------------------

The stripe chapter (Timing) names two ways to shorten the pick loop without
changing a cycle: keep each entry's band hold result in a register, and compare
the entries with the banks that the sequencer will read in the next cycle.
Neither is needed after the revision B trial (run record 009). The entries'
``below_mark`` flags are registered in this way, but they decide when a write
of the band two ahead may go, so they belong to both machines and are not a
restructuring. If one is made, it is matched in the same way. The new registers
become variables of the restructured machine, each path keeps its condition
with the stored flag in place of the expression it replaces, and the match
needs one more fact at the cutpoint: that the flag equals the expression over
the current state. That fact is an invariant to prove, like the paper's
handling of code motion, and the lockstep run must then pass against the frozen
RTL over the whole bench.
