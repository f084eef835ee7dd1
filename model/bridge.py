# Bridge reference model

WORD_MASK = (1 << 64) - 1
BLOCK_WORDS = 32
DATA_WORDS = 30
LANES = 8
MARKER = 0xB5E1_7D3C_9A0F_4C21
LINES = 1080
GROUPS = 960
STRIPES = 4
STRIPE_GROUPS = 240
HALF_WORDS = 1440
MAX_DESCRIPTORS = 128
BANDS = 4

# Build GF(2^8) tables for x^8 + x^4 + x^3 + x^2 + 1
FIELD_POLY = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


# Generator (x + 1)(x + alpha) = x^2 + 3x + 2
ALPHA = 0x02
GEN_1 = 1 ^ ALPHA
GEN_0 = ALPHA
MUL_GEN_1 = [gf_mul(value, GEN_1) for value in range(256)]
MUL_GEN_0 = [gf_mul(value, GEN_0) for value in range(256)]
MUL_ALPHA = [gf_mul(value, ALPHA) for value in range(256)]


def lane_bytes(words, lane):
    shift = 8 * lane
    return [(word >> shift) & 0xFF for word in words]


def lane_parity(data):
    """Return the parity bytes of words 30 and 31 for 30 data bytes."""
    high = 0
    low = 0
    for byte in data:
        feedback = byte ^ high
        high = low ^ MUL_GEN_1[feedback]
        low = MUL_GEN_0[feedback]
    return high, low


def lane_syndromes(codeword):
    s0 = 0
    s1 = 0
    for byte in codeword:
        s0 ^= byte
        s1 = MUL_ALPHA[s1] ^ byte
    return s0, s1


def encode_block(data_words):
    """Append the two parity words to 30 scrambled data words."""
    assert len(data_words) == DATA_WORDS
    parity_high = 0
    parity_low = 0
    for lane in range(LANES):
        high, low = lane_parity(lane_bytes(data_words, lane))
        parity_high |= high << (8 * lane)
        parity_low |= low << (8 * lane)
    return list(data_words) + [parity_high, parity_low]


def decode_lane(codeword):
    """Return ('ok' | 'corrected' | 'bad', word index, magnitude)."""
    s0, s1 = lane_syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return 'ok', None, 0
    if s0 != 0 and s1 != 0:
        distance = (LOG[s1] - LOG[s0]) % 255
        if distance <= 31:
            return 'corrected', 31 - distance, s0
    return 'bad', None, 0


def decode_block(words):
    """Correct a 32-word block. Returns (data words, corrected count, bad)."""
    assert len(words) == BLOCK_WORDS
    fixed = list(words)
    corrected = 0
    bad = False
    for lane in range(LANES):
        outcome, word, magnitude = decode_lane(lane_bytes(words, lane))
        if outcome == 'corrected':
            fixed[word] ^= magnitude << (8 * lane)
            corrected += 1
        elif outcome == 'bad':
            bad = True
    return fixed[:DATA_WORDS], corrected, bad


# Self-synchronous scrambler x^58 + x^39 + 1, bit 0 of each word first
def _feedback(current, previous):
    tap_39 = ((current << 39) | (previous >> 25)) & WORD_MASK
    tap_58 = ((current << 58) | (previous >> 6)) & WORD_MASK
    return tap_39 ^ tap_58


def scramble_word(data, previous):
    scrambled = data
    for _ in range(3):
        scrambled = data ^ _feedback(scrambled, previous)
    return scrambled


def descramble_word(scrambled, previous):
    return scrambled ^ _feedback(scrambled, previous)


# Frame format
class Region:
    def __init__(self, first_line, last_line, first_group, last_group):
        self.first_line = first_line
        self.last_line = last_line
        self.first_group = first_group
        self.last_group = last_group

    def lines(self):
        return range(self.first_line, self.last_line + 1)

    def groups(self):
        return range(self.first_group, self.last_group + 1)

    def line_words(self):
        return 3 * (self.last_group - self.first_group + 1)

    def words(self):
        return len(self.lines()) * self.line_words()

    def __repr__(self):
        return 'Region(lines %d..%d, groups %d..%d)' % (
            self.first_line, self.last_line, self.first_group, self.last_group)


DESCRIPTOR_FIELDS = ((0, 11), (11, 11), (32, 10), (42, 10))
DESCRIPTOR_USED = 0x000F_FFFF_003F_FFFF


def descriptor_word(region, ignored=0):
    word = region.first_line
    word |= region.last_line << 11
    word |= region.first_group << 32
    word |= region.last_group << 42
    return word | (ignored & ~DESCRIPTOR_USED & WORD_MASK)


def descriptor_region(word):
    return Region(word & 0x7FF, (word >> 11) & 0x7FF,
                  (word >> 32) & 0x3FF, (word >> 42) & 0x3FF)


def descriptor_error(regions_so_far, region):
    if region.first_line > region.last_line or region.last_line >= LINES:
        return True
    if region.first_group > region.last_group or region.last_group >= GROUPS:
        return True
    if regions_so_far and region.first_line <= regions_so_far[-1].last_line:
        return True
    return False


def frame_words(regions, payload, filler, header_ignored=0, descriptor_ignored=None,
                count=None):
    """Data words of a frame, before scrambling and padding."""
    if count is None:
        count = len(regions)
    if descriptor_ignored is None:
        descriptor_ignored = [0] * len(regions)
    header = (count & 0xFF) | (header_ignored & ~0xFF & WORD_MASK)
    words = [filler, MARKER, header]
    for region, ignored in zip(regions, descriptor_ignored):
        words.append(descriptor_word(region, ignored))
    return words + list(payload)


def payload_words(regions):
    return sum(region.words() for region in regions)


def line_spans(regions):
    """Yield (line, first payload word, word count) in payload order."""
    position = 0
    for region in regions:
        for line in region.lines():
            yield line, position, region.line_words()
            position += region.line_words()


def replay_words(regions, payload, complete_lines=None, received=None):
    """Pixel bus words (line, col, data) in bus order.

    With complete_lines, only that many lines are given, and with received also
    the parts of the next line whose words all came within the first received
    payload words.
    """
    output = []
    position = 0
    line_count = 0
    for region in regions:
        for line in region.lines():
            if complete_lines is not None and line_count >= complete_lines:
                if received is None or line_count > complete_lines:
                    return output
            for stripe in range(STRIPES):
                groups = [group for group in region.groups() if group // STRIPE_GROUPS == stripe]
                part_end = position + 3 * len(groups)
                if (complete_lines is not None and line_count >= complete_lines
                        and part_end > received):
                    return output
                for group in groups:
                    group_bits = (payload[position]
                                  | (payload[position + 1] << 64)
                                  | (payload[position + 2] << 128))
                    position += 3
                    output.append((line, 2 * group, group_bits & ((1 << 96) - 1)))
                    output.append((line, 2 * group + 1, group_bits >> 96))
            line_count += 1
    return output


def stripe_words(region, stripe):
    """Words of one line of the region that fall in a stripe (w_s)."""
    first = max(region.first_group, stripe * STRIPE_GROUPS)
    last = min(region.last_group, stripe * STRIPE_GROUPS + STRIPE_GROUPS - 1)
    return 3 * (last - first + 1) if last >= first else 0


class BandPacker:
    """Line to band and half address packing shared by parser and generator."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.band = 0
        self.fill = [0] * STRIPES
        self.holds_line = False

    def _open(self):
        self.band = (self.band + 1) % BANDS
        self.fill = [0] * STRIPES
        self.holds_line = False

    def pack_frame(self, regions):
        """Return [(line, band, [(stripe, address, words), ...]), ...]."""
        placed = []
        first = True
        for region in regions:
            widths = [stripe_words(region, stripe) for stripe in range(STRIPES)]
            for line in region.lines():
                if first:
                    if self.holds_line:
                        self._open()
                    first = False
                elif any(self.fill[s] + widths[s] > HALF_WORDS for s in range(STRIPES)):
                    self._open()
                parts = []
                for stripe in range(STRIPES):
                    if widths[stripe]:
                        parts.append((stripe, self.fill[stripe], widths[stripe]))
                        self.fill[stripe] += widths[stripe]
                self.holds_line = True
                placed.append((line, self.band, parts))
        return placed


# Link sender
class LinkEncoder:
    """Scrambles data words into blocks and emits link cycles."""

    def __init__(self, history=0):
        self.history = history

    def blocks(self, data_words):
        """Scramble and encode a whole number of blocks of data words."""
        assert len(data_words) % DATA_WORDS == 0
        blocks = []
        for start in range(0, len(data_words), DATA_WORDS):
            scrambled = []
            for data in data_words[start:start + DATA_WORDS]:
                word = scramble_word(data, self.history)
                self.history = word
                scrambled.append(word)
            blocks.append(encode_block(scrambled))
        return blocks


def link_cycles(block, gaps=None):
    """Cycles (valid, start, data) of one block. gaps maps word to idle cycles before it."""
    cycles = []
    for index, word in enumerate(block):
        if gaps and index in gaps:
            cycles.extend(gaps[index])
        cycles.append((1, 1 if index == 0 else 0, word))
    return cycles


# Link receiver and parser
class FrameResult:
    def __init__(self):
        self.regions = []
        self.count = None
        self.payload = []
        self.status = 'open'
        self.list_complete = False
        self.started = False

    def complete_lines(self):
        complete = 0
        for _, first, words in line_spans(self.regions):
            if first + words <= len(self.payload):
                complete += 1
        return complete

    def expected(self):
        """Bus words that the specification requires for this frame.

        The complete parts of the line in progress are required only when the
        frame is known to have started, which the model cannot tell by itself.
        """
        if self.status == 'done':
            return replay_words(self.regions, self.payload)
        if self.status == 'bad block' and self.list_complete:
            received = len(self.payload) if self.started else None
            return replay_words(self.regions, self.payload, self.complete_lines(), received)
        return []

    def allowed(self):
        """Required words, then the complete parts of the line in progress.

        Parts are requested as soon as they are complete, so parts of the line
        in progress may already be on the bus when the error ends the frame.
        """
        if self.status == 'bad block' and self.list_complete:
            return replay_words(self.regions, self.payload, self.complete_lines(),
                                len(self.payload))
        return self.expected()


class Receiver:
    """Decoder, descrambler and parser of the specification, without timing."""

    def __init__(self):
        self.counters = dict(corrected=0, uncorrectable=0, descriptor_errors=0,
                             frames_dropped=0, frames_done=0)
        self.frames = []
        self.packer = BandPacker()
        self.core_reset()

    def core_reset(self):
        for name in self.counters:
            self.counters[name] = 0
        self.packer.reset()
        self.history = None
        self.block = None
        self.frame = None
        self.frame_word = 0

    def cycle(self, valid, start, data):
        if not valid:
            return
        if start:
            if self.block is not None:
                self.counters['uncorrectable'] += 1
                self._bad_block()
            self.block = []
        if self.block is None:
            return
        self.block.append(data)
        if len(self.block) == BLOCK_WORDS:
            words = self.block
            self.block = None
            data_words, corrected, bad = decode_block(words)
            if bad:
                self.counters['uncorrectable'] += 1
                self._bad_block()
            else:
                self.counters['corrected'] += corrected
                self._good_block(data_words)

    def _bad_block(self):
        self.history = None
        if self.frame is not None:
            self._end_frame('bad block')

    def _good_block(self, scrambled):
        for index, word in enumerate(scrambled):
            data = None if self.history is None else descramble_word(word, self.history)
            self.history = word
            if not self._parse(index, data):
                return

    def _end_frame(self, status):
        self.frame.status = status
        if status == 'done':
            self.counters['frames_done'] += 1
        else:
            self.counters['frames_dropped'] += 1
        if status == 'descriptor error':
            self.counters['descriptor_errors'] += 1
        self.frame = None

    def _parse(self, index, data):
        """Take one data word; False skips the rest of the block."""
        if self.frame is None:
            if index == 0:
                return True
            if index == 1 and data == MARKER:
                self.frame = FrameResult()
                self.frames.append(self.frame)
                self.frame_word = 2
                return True
            return False
        frame = self.frame
        assert data is not None, 'a descrambled word of unknown history reached the parser'
        if self.frame_word == 2:
            frame.count = data & 0xFF
            self.frame_word = 3
            if frame.count == 0 or frame.count > MAX_DESCRIPTORS:
                self._end_frame('descriptor error')
                return False
            return True
        if len(frame.regions) < frame.count:
            region = descriptor_region(data)
            if descriptor_error(frame.regions, region):
                self._end_frame('descriptor error')
                return False
            frame.regions.append(region)
            if len(frame.regions) == frame.count:
                frame.list_complete = True
                frame.bands = self.packer.pack_frame(frame.regions)
            return True
        frame.payload.append(data)
        if len(frame.payload) == payload_words(frame.regions):
            self._end_frame('done')
            return False
        return True


# Stripe write pick and reads, cycle by cycle
BANKS = 6
QUEUE_ENTRIES = 8
REQUEST_SLOTS = 2
WAIT_LIMIT = 16
LEVEL_LIMIT = 8
REVISIONS = ('A', 'B')


class StripePick:
    """Write queue pick, replay sequencer and output FIFO level of one stripe.

    Cycle 0 of a write, request or grant is the cycle in which it sits in the
    stripe's input register. Revision B adds the takeover: once the oldest
    write has been refused WAIT_LIMIT times and the FIFO held LEVEL_LIMIT words
    in the previous cycle, the sequencer issues no read for a cycle. Data and
    rows are left out.
    """

    def __init__(self, revision='A', depth=24):
        if revision not in REVISIONS:
            raise ValueError('revision %r is not one of %r' % (revision, REVISIONS))
        self.revision = revision
        self.depth = depth
        self.queue = []
        self.read_band = 0
        self.requests = []
        self.cursor = None
        self.room = depth
        self.busy = set()
        self.data_valid = False
        self.pack_valid = False
        self.level = 0
        self.granted = 0
        self.wait_count = 0
        self.level_high = False

    @staticmethod
    def bank(band, address):
        return (band & 1) * BANKS + address % BANKS

    def band_ok(self, band):
        return (band - self.read_band) % BANDS <= 1

    def cycle(self, write=None, request=None, grant=0):
        """Advance one cycle.

        write is (band, address, skip) and request is (address, words) or
        'seam', each in the input register in this cycle. Returns what the
        cycle did.
        """
        # Pick the oldest eligible entry
        picked = None
        for index, (band, bank, skip) in enumerate(self.queue):
            if skip or (self.band_ok(band) and bank not in self.busy):
                picked = index
                break
        refused = band_hold = False
        if self.queue:
            band, bank, skip = self.queue[0]
            if not skip:
                band_hold = not self.band_ok(band)
                refused = not band_hold and bank in self.busy
        written = None
        if picked is not None:
            band, bank, skip = self.queue.pop(picked)
            if not skip:
                written = bank

        # Start a request or seam when the cursor is free
        takeover = self.revision == 'B' and self.wait_count >= WAIT_LIMIT and self.level_high
        source = self.cursor
        seam = False
        from_queue = False
        if source is None:
            head = self.requests[0] if self.requests else request
            from_queue = bool(self.requests)
            if head == 'seam':
                seam = True
            elif head is not None:
                source = dict(pair=True, address=head[0], words=head[1])
        issue = source is not None and self.room > 0 and not takeover
        consumed = seam or (issue and self.cursor is None)
        reads = set()
        if issue:
            advance = 2 if source['pair'] else 1
            for offset in range(advance):
                reads.add(self.bank(self.read_band, source['address'] + offset))
            left = source['words'] - advance
            self.cursor = dict(pair=not source['pair'], address=source['address'] + advance,
                               words=left) if left > 0 else None
        if consumed and from_queue:
            self.requests.pop(0)
        if request is not None and not (consumed and not from_queue):
            self.requests.append(request)
        assert len(self.requests) <= REQUEST_SLOTS, 'request queue overflow'
        if seam:
            self.read_band = (self.read_band + 1) % BANDS

        # Send one pixel word a cycle while granted
        send = self.granted > 0 and (self.level > 0 or self.pack_valid)
        bypass = send and self.level == 0
        pop = send and self.level > 0
        push = self.pack_valid and not bypass

        # Count refusals of the oldest write and register the level compare
        if takeover:
            self.wait_count = 0
        elif refused:
            self.wait_count = min(self.wait_count + 1, WAIT_LIMIT)
        elif not band_hold:
            self.wait_count = 0
        self.level_high = self.level >= LEVEL_LIMIT

        # Load the registers of the next cycle
        self.room += (1 if send else 0) - (1 if issue else 0)
        self.level += (1 if push else 0) - (1 if pop else 0)
        assert 0 <= self.level <= self.depth, 'output FIFO level out of range'
        self.pack_valid = self.data_valid
        self.data_valid = bool(self.busy)
        self.granted += grant - (1 if send else 0)
        result = dict(busy=self.busy, written=written, refused=refused, band_hold=band_hold,
                      takeover=takeover, reads=reads, sent=send)
        self.busy = reads
        if write is not None:
            band, address, skip = write
            assert len(self.queue) < QUEUE_ENTRIES, 'write queue overflow'
            self.queue.append((band, self.bank(band, address), skip))
        return result
