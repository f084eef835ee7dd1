Protocol models
===============

The band store's ordering rules are model-checked by two Murphi models in
``model/murphi``. ``band_messages.m`` follows the messages between the parser
and dispatcher, the stripes, the timing generator and the merge.
``pick_cycles.m`` follows one stripe's write queue pick and replay sequencer
cycle by cycle, and a variant of it carries the revision B rule. Rumur turns
each model into a C program that visits every reachable state and stops at the
first broken property. The models were written from the interface specification
before the stripe's RTL, and where they had to fill a gap they follow the
choices that the RTL has since made.

Running the models
------------------

You run the models with ``make model``. The target needs the ``rumur`` package
and a C compiler, and it is not part of CI. It copies the models into
``MODEL_BUILD`` (default ``build/model``), builds each verifier with
``cc -O2 -mcx16``, runs it on ``MODEL_THREADS`` threads (default 4) and fails if a
model reports an error, leaves a cover unreached or runs past ``MODEL_SECONDS``
(default 300). It then breaks one line of a model at a time and requires the
error listed under `Broken lines`_. Each step prints one line of progress, and
the whole target takes about six minutes, half of it spent compiling sixteen
verifiers. A log of every run is left beside its verifier.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ``band_messages``
     - 23,693,981
     - 109 s
     - no error, 6 covers reached
   * - ``pick_cycles``
     - 2,812,238
     - 56 s
     - no error, 6 covers reached
   * - ``pick_revision_b``
     - 2,687,104
     - 52 s
     - no error, 6 covers reached

A cover is a state that the model must reach, for example a seam carried out
while the other stripe still reads the old band. A cover left unreached fails
the run, and a model cannot pass because its traffic never reached the case.

Message model
-------------

The message model has two stripes. Two is the smallest number at which a line
has parts in more than one stripe and a seam can find one stripe still reading
the old band while the other has changed halves. Each unit is a set of rules
that fire in any order, so every interleaving of the messages below is
explored. A frame starts at any point after its list is handed over, which
covers a tearing pulse seen inside the window as well as the next pulse. A
message that its receiver does not expect in its state stops the run. Examples
are a write to a full queue, a request beyond the credits, a write of a band
outside the read band and the next, and a pixel word that does not belong to
the part that the merge is granting.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Modelled content
   * - write, skip
     - dispatcher, stripe
     - band, word address, last, skip
   * - write credit
     - stripe, dispatcher
     - one credit a retired entry
   * - part done
     - stripe, generator
     - count of complete parts
   * - request, seam
     - generator, stripe
     - word address and count, or seam
   * - request credit
     - stripe, generator
     - one credit a finished request or seam
   * - grant, pixel word
     - merge, stripe and back
     - the merge grants the stripe of its oldest part, which sends that part's words
   * - list hand-over
     - parser, generator
     - line count and line shapes
   * - drop
     - parser, generator
     - lines fully received, parts of the line in progress sent, whether one is open

Sizes
^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - stripes
     - 2
     - 4
   * - words a half
     - 4
     - 1,440
   * - words a part
     - 2
     - 3 to 720
   * - lines a frame
     - 1 to 3
     - up to 1,080
   * - line shapes
     - full width, stripe 0 only
     - any group range
   * - write queue and credits a stripe
     - 1
     - 8
   * - request credits a stripe
     - 2
     - 2
   * - merge part list
     - 2
     - design choice
   * - output FIFO
     - none
     - 8 to 24 pixel words
   * - descriptor lists
     - 2
     - 2
   * - band field
     - 2 bits
     - 2 bits

A half of four words holds two full-width lines of two-word parts, as in the
design, and the third line of a frame opens a band inside the frame. A line in
stripe 0 only after a full-width line is the narrow line after a wide one. Parts
of two words let a drop cut a part open. The write queue has one entry, because
a band must not be able to fill while its writes sit held in the queue. In the
design that needs more than 720 held words against eight entries. A two-entry
queue with two-word halves lets a whole band wait in the queue and gives false
four-band leads.

Fields of an idle unit or an empty entry are undefined, and bands are counted
from the band that the generator walks, because states that differ only there
would otherwise be stored apart.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - Every word carries a full flag. A write that lands on a full word fails, and
       so does a read of an empty word. At each seam every word of the old band
       must have been read or freed.
   * - data
     - A stored word carries its line and offset. A band holds lines of one frame
       only, so with the seam check the line names the owner of the word. Each
       read must find the line and offset of its request.
   * - band lead
     - No queued write is behind its read band or more than three bands ahead,
       and a retired write is of the read band or the next.
   * - order
     - The generator pushes each request into the merge's part list in walk
       order, and each pixel word must belong to the oldest part in that list.
   * - deadlock
     - In every state some unit can move, or the system is idle, or the
       generator waits for a tearing pulse. Frame headers and drops are left out
       of that test, so a new frame cannot hide a stuck unit.

Left out
^^^^^^^^

The model has no link decoder, descrambler, register ring or reset, and no
timing. Bank conflicts, the output FIFO and its depth are left to the cycle
model. Lines in stripe 1 only are left out because they mirror lines in stripe
0 only. A frame header refused as list busy changes no state and is not
modelled. The part count is kept as a difference between reported and walked
parts, so its wrap at 4,096 is not checked.

Cycle model
-----------

The cycle model is one stripe. A single rule is one clock cycle in which the
parser, the generator and the merge each choose an action, so every sequence of
inputs that the protocol allows is explored. In a cycle the sequencer reads up
to two consecutive words of its oldest request while the output FIFO has room.
The pick takes the oldest queued entry that is a skip, or a write whose band is
the read band or the next and whose bank is not read, and that entry retires in
the same cycle. Other stripes and frame starts appear as band openings at any
line start, and dropped lines as parts that the generator frees.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks a half
     - 6
     - 6
   * - rows a bank
     - 3
     - 240
   * - words a part
     - 3
     - 3 to 720, whole groups
   * - write queue
     - 4
     - 8
   * - reads a cycle
     - up to 2 consecutive words
     - up to 2 consecutive words
   * - request credits
     - 2
     - 2
   * - output FIFO
     - 4 words
     - 12 to 36 words (8 to 24 pixel words)
   * - parts ahead of the generator
     - 4 entries of seams and parts
     - whole list

Three rows are needed. With two rows a bank holds two words of a half, and in
the only pattern that reads one bank in two cycles in a row both words belong
to parts being read. No write could then be refused twice, and the bound found
below would come out too low.

Ownership and the band lead are checked as in the message model. Data is
checked by the full flags and the seam check, since the model has no line tags.
Rumur's own deadlock check fails on a state from which every choice of inputs
leads back to that state. Two checks are added. A bank must never be read and
written in one cycle, and two queued writes to one word must retire in arrival
order. No reachable state holds two queued writes to one word, so the second
check is never exercised at this size.

Refused writes
^^^^^^^^^^^^^^

The oldest queued write is refused by a read of its bank at most two cycles in
a row. The model proves that bound and reaches it (cover "write refused two
cycles in a row"). A read request covers whole groups that start at a group
boundary, and the sequencer serves one request a cycle. Within a request, reads
of consecutive cycles never share a bank. The last cycle of a request reads the
end of a group and the first cycle of the next request reads the start of a
group, and these can share one bank once (word 4 of 3 to 5, then word 10 of 9 to
11). The bound does not depend on the part length. The model lets the
sequencer split the reads of a group in any way, up to two words a cycle. A
sequencer that always reads a group as its first two words and then its third
never reads one bank in two cycles in a row, and its bound is one cycle. A
sequencer that served two requests in one cycle, or a part that did not start
on a group, would have to be checked again.

Revision B
^^^^^^^^^^

The variant ``pick_revision_b`` counts "waited" as the number of cycles in a row
in which the oldest queued write is refused by a read of its bank. When the
count reaches the limit and the output FIFO holds at least 2 of its 4 words, the
reads of that cycle stop before the write's bank and the write takes it. Only a
write of the read band can be refused, so the band hold is unchanged. Because
no write is refused three cycles in a row, a limit of 16 can never be reached.
The variant therefore uses a limit of 0, so that the write takes the bank at the
first refusal. The takeover is reached in 52,942 states without a broken
property.

Revision B's rule can never act in the design while the bound above holds. Its
testbench cannot show a write taking a bank from a read, so revision B is
checked by this variant and by its proofs.

Decisions
---------

The interface specification leaves the following open. Each decision matches
the RTL, and a broken line shows what goes wrong without it where one exists.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - The parser places a line in a band as its first word leaves. A line cut
       before its first word takes no place and is not walked.
     - The parser and the generator must agree on every band, or a read goes to
       the wrong half (``cut_line_unwalked``).
   * - The generator places a line only once the line's first part is complete.
     - A drop can still stop a line that the generator has placed ahead of the
       parser (``place_early``).
   * - On a drop the parser closes the part that it has open with a skip. The
       generator expects a completion only for the parts of the line in
       progress that were sent, and its walk passes over the others.
     - Without the skip the open part never completes and the walk stops
       (``no_skip``). A walk that waited at a part never sent would stop too.
   * - A dropped frame that had not started is walked at once, with seams but
       without requests, and without waiting for a tearing pulse.
     - Its bands are already in the stripes, and the next frame's writes wait
       for their seams.
   * - The drop reaches the generator before the completion that the skip
       causes.
     - A generator that saw the completion first would request the cut part.
   * - The parser keeps the widths of the line in progress in its own
       registers.
     - A dropped frame that had not started can be walked and its list freed
       before the parser has sent its skip.
   * - Every part that the generator walks, replayed or freed, must be complete
       before the walk moves on.
     - A seam then always finds the stripe's parts of the old band complete
       (``free_early``).
   * - The generator sends a request only while the merge's part list has room.
     - A request credit returns when the reads are issued, so parts whose words
       still wait in an output FIFO are not limited by credits.
   * - Parts complete in the order received. The part count covers the parts
       older than the oldest queued entry.
     - A part of the next band in the other half can finish while a word of the
       last part of the read band is refused. A count that took parts in any
       order was also run in the cycle model and broke no property there, but
       it depends on how long a refused write can wait, which the in-order
       count does not.
   * - A skip is picked without regard to its band.
     - It writes no bank, and the in-order count keeps its part from completing
       early.
   * - The sequencer serves one request a cycle. A seam takes effect in the
       cycle after it reaches the head, and the pick uses the read band of the
       previous cycle.
     - These keep the refusal bound at two cycles and add no bypass that the
       interface specification does not state.

Counterexamples
---------------

Each counterexample below becomes a testbench case. The first three are
reproduced by ``make model`` as broken lines, and the fourth is a cover of
``pick_cycles``. A model run on several threads can report a different trace of
the same error from run to run, so the traces below give the pattern.

Line in progress partly replayed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Broken line ``drop_strict`` puts back the drop rule as first written, under
which no part of the line in progress of a dropped frame is replayed. A frame
starts, stripe 0 receives its part of a full-width line, and the generator
requests that part at once because it is complete. A bad block then drops the
frame before stripe 1's part arrives, and stripe 0's part is already on its way
to the pixel bus. Interface, Frame errors, now replays every complete part of
the line in progress, which is the rule that ``band_messages`` checks.

The testbench case drops a started frame with an uncorrectable block after
stripe 0's part of a full-width line is complete and before stripe 1's part
ends. It expects stripe 0's part of that line on the bus and nothing of the
rest of the frame.

Band field wraps after dropped frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the stripe's band hold alone, broken line ``dispatch_hold`` fails. Frames
whose first line is cut by a bad block after its first word each take a band
and, not having started, are walked at once. Stripe 0 follows every seam.
Stripe 1 has no part in those bands and has not yet carried out the two seams
that its credits allow, and the walk waits to send it the third. The next
frame's full-width line opens the band four ahead of stripe 1's read band, and
its stripe 1 word equals the read band on the 2-bit field. Stripe 1 would write
it into the half that it is reading. In the model the seams are merely slow. In
the design they can wait behind stripe 1's reads of an earlier part, which the
merge grants in request order, and no rule of the specification bounds how far
the dispatcher gets ahead in the meantime.

Interface, Band store, gains the following rule, and Interface, Partition ports,
states its result for ``wr_band``.

   The dispatcher holds every pixel word and skip while its band is three
   ahead, modulo 4, of the read band of any stripe. It counts each stripe's read
   band from the seam credits that it has received. No write therefore reaches
   a stripe more than two bands ahead of the stripe's read band.

The RTL has this hold. The timing generator counts the seams whose credit has
returned for each stripe, and the dispatcher holds a band while any stripe's
count is one above it, modulo 4.

In the design a stripe has at most one seam waiting behind a read, because its
two request credits cover the read in progress. The testbench case in the
``errors`` run therefore lets one dropped frame open two bands. A frame of
lines 400 and 401 puts stripe 3's only part behind four parts of stripes 1 and
2, so stripe 3 reads it about 1,900 cycles after the frame starts. A dropped
frame that never starts then opens one band in stripe 0, and a second opens
two, with the last data word of a block opening the second band and the next
block uncorrectable. The next frame has a stripe 3 line, which opens the band
four ahead of stripe 3's read band. Its first two blocks arrive while stripe 3
still reads line 401, and the link then stays idle for 3,000 cycles. Without
the hold, stripe 3 writes them over words 0 to 55 of its part of line 401, of
which it has read ahead only what fits in its output FIFO, and the scoreboard
fails on line 401. With the hold, the dispatcher holds the word that opens the
third band until stripe 3's seam returns. The run then requires at least 1,000
more ``LINK_STALL`` cycles, no overrun, and lines 400, 401 and 430 on the bus.

Line placed before it is sent
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Broken line ``place_early`` lets the generator place a line as soon as it
reaches it. A frame starts and the walk places its first line, opening a band,
before any word of that line has left the parser. A bad block then drops the
frame, so the parser never places the line. The walk is now a band ahead of the
parser, and a seam moves stripe 0 past the band that the parser's next words
carry. Interface, Replay, gains the rule that the generator takes a line into
its band count only once the line's first part is complete.

The testbench case drops a started frame with an uncorrectable block just
before the first pixel word of a line that opens a band, then sends a frame
that is replayed. It checks the second frame's pixels.

Write refused two cycles in a row
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is a result of the cycle model with three rows, not an error of the
specification. The part at words 3 to 5 is read as word 3 alone, because the
output FIFO has room for one word, and then words 4 and 5. The next request, at
words 9 to 11 after a freed part at 6 to 8, reads words 9 and 10. Bank 4 is
read in both cycles, so a queued write to word 16 waits two cycles.

The testbench case drops one line, in a region one stripe wide, between two
lines that are replayed while the output FIFO is nearly full. An assertion on
the pick requires that no write is refused three cycles in a row, and
``WRITE_REFUSED`` read over the ring must count the refusals.

Broken lines
------------

.. list-table::
   :header-rows: 1

   * - Name
     - Model
     - Change
     - Error required
   * - ``band_hold``
     - ``band_messages``
     - stripe accepts writes two bands ahead
     - write taken outside its read band and the next
   * - ``dispatch_hold``
     - ``band_messages``
     - no dispatcher hold
     - queued write between its read band and three bands ahead
   * - ``free_early``
     - ``band_messages``
     - freed part not waited for
     - seam sent before the stripe's parts of the old band are complete
   * - ``place_early``
     - ``band_messages``
     - line placed before its first part is complete
     - queued write between its read band and three bands ahead
   * - ``request_early``
     - ``band_messages``
     - part requested before it is complete
     - read of a word before its write
   * - ``no_skip``
     - ``band_messages``
     - no skip after a drop
     - some unit can move
   * - ``cut_line_unwalked``
     - ``band_messages``
     - line in progress left out of the walk
     - read of a word before its write
   * - ``drop_strict``
     - ``band_messages``
     - line in progress must never be replayed
     - part of the line in progress is replayed
   * - ``pick_hold``
     - ``pick_cycles``
     - pick accepts writes two bands ahead
     - write taken outside its read band and the next
   * - ``pick_request``
     - ``pick_cycles``
     - part requested before it is complete
     - read of a word before its write
   * - ``pick_busy``
     - ``pick_cycles``
     - pick ignores the busy mask
     - bank read and written in one cycle
   * - ``pick_two_banks``
     - ``pick_cycles``
     - two banks a half
     - oldest write never refused three cycles in a row
   * - ``takeover_band``
     - ``pick_revision_b``
     - takeover ignores the band
     - write taken outside its read band and the next
