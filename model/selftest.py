# Reference model self-test

import random
import sys

from model import bridge


failures = []
reported = [0]


def check(condition, message):
    if not condition:
        failures.append(message)
        print('  FAIL ' + message)
    return condition


def report(name):
    print('%-52s %s' % (name, 'ok' if len(failures) == reported[0] else 'failed'))
    reported[0] = len(failures)


def poly_eval(codeword, point_log):
    """Evaluate sum c_w x^(31-w) at x = alpha^point_log, term by term."""
    total = 0
    for index, byte in enumerate(codeword):
        if byte:
            total ^= bridge.EXP[(bridge.LOG[byte] + point_log * (31 - index)) % 255]
    return total


def serial_scramble(data_words, history):
    """Bit-serial s(n) = d(n) ^ s(n-39) ^ s(n-58), bit 0 of each word first."""
    bits = [(history >> bit) & 1 for bit in range(64)]
    output = []
    for word in data_words:
        value = 0
        for bit in range(64):
            scrambled = ((word >> bit) & 1) ^ bits[-39] ^ bits[-58]
            bits.append(scrambled)
            value |= scrambled << bit
        output.append(value)
    return output


def test_field():
    check(bridge.EXP[8] == 0x1D, 'alpha^8 is not x^4 + x^3 + x^2 + 1')
    check(len(set(bridge.EXP[:255])) == 255, 'alpha is not primitive')
    for a in range(1, 256):
        check(bridge.gf_mul(a, bridge.EXP[255 - bridge.LOG[a]]) == 1, 'no inverse of %d' % a)
    report('field tables')


def test_code(rng):
    for _ in range(50):
        data = [rng.getrandbits(64) for _ in range(bridge.DATA_WORDS)]
        block = bridge.encode_block(data)
        for lane in range(bridge.LANES):
            codeword = bridge.lane_bytes(block, lane)
            check(poly_eval(codeword, 0) == 0, 'r(1) is not 0')
            check(poly_eval(codeword, 1) == 0, 'r(alpha) is not 0')
    report('parity: r(1) = r(alpha) = 0 in every lane')

    data = [rng.getrandbits(64) for _ in range(bridge.DATA_WORDS)]
    block = bridge.encode_block(data)
    for word in range(bridge.BLOCK_WORDS):
        for lane in range(bridge.LANES):
            damaged = list(block)
            damaged[word] ^= rng.randrange(1, 256) << (8 * lane)
            fixed, corrected, bad = bridge.decode_block(damaged)
            check(fixed == data and corrected == 1 and not bad,
                  'single error in word %d lane %d not corrected' % (word, lane))
    report('one byte error in any word and lane is corrected')

    detected = 0
    trials = 0
    for first in range(bridge.BLOCK_WORDS):
        for second in range(first + 1, bridge.BLOCK_WORDS):
            lane = rng.randrange(bridge.LANES)
            magnitude = rng.randrange(1, 256)
            damaged = list(block)
            damaged[first] ^= magnitude << (8 * lane)
            damaged[second] ^= magnitude << (8 * lane)
            _, _, bad = bridge.decode_block(damaged)
            check(bad, 'equal double error in words %d, %d not flagged' % (first, second))
            other = list(block)
            other[first] ^= magnitude << (8 * lane)
            other[second] ^= rng.randrange(1, 256) << (8 * lane)
            outcome = bridge.decode_lane(bridge.lane_bytes(other, lane))[0]
            check(outcome != 'ok', 'double error passed as clean')
            trials += 1
            detected += outcome == 'bad'
    report('two equal errors in one lane make the block bad')
    print('    random double errors flagged: %d of %d (the rest are miscorrected)'
          % (detected, trials))


def test_scrambler(rng):
    history = rng.getrandbits(64)
    data = [rng.getrandbits(64) for _ in range(200)]
    serial = serial_scramble(data, history)
    previous = history
    parallel = []
    for word in data:
        previous = bridge.scramble_word(word, previous)
        parallel.append(previous)
    check(serial == parallel, 'word scrambler differs from the bit-serial definition')

    previous = rng.getrandbits(64)
    recovered = []
    for word in serial:
        recovered.append(bridge.descramble_word(word, previous))
        previous = word
    check(recovered[0] != data[0], 'first word descrambled without history')
    check(recovered[1:] == data[1:], 'descrambler does not resynchronise after one word')
    report('scrambler x^58 + x^39 + 1 and resynchronisation')


def encode(encoder, words, rng):
    padding = (-len(words)) % bridge.DATA_WORDS
    words = words + [rng.getrandbits(64) for _ in range(padding)]
    return encoder.blocks(words)


def feed(receiver, blocks):
    for block in blocks:
        for cycle in bridge.link_cycles(block):
            receiver.cycle(*cycle)


def random_frame(rng, regions):
    payload = [rng.getrandbits(64) for _ in range(bridge.payload_words(regions))]
    words = bridge.frame_words(regions, payload, rng.getrandbits(64),
                               header_ignored=rng.getrandbits(64),
                               descriptor_ignored=[rng.getrandbits(64) for _ in regions])
    return payload, words


def test_frames(rng):
    regions = [bridge.Region(3, 4, 0, 959), bridge.Region(9, 9, 250, 251)]
    payload, words = random_frame(rng, regions)
    encoder = bridge.LinkEncoder(rng.getrandbits(64))
    receiver = bridge.Receiver()
    feed(receiver, encode(encoder, words, rng))
    if not check(receiver.frames, 'no frame found'):
        report('frame encode, parse and bus order')
        return
    frame = receiver.frames[-1]
    check(frame.status == 'done', 'clean frame not done')
    check(frame.payload == payload, 'payload differs after the link')
    output = frame.expected()
    check(len(output) == 2 * 1920 + 4, 'bus word count %d' % len(output))
    check(output[0][:2] == (3, 0) and output[1919][:2] == (3, 1919), 'full line columns')
    check(output[-1][:2] == (9, 503), 'last word of the narrow line')
    first_group = payload[0] | (payload[1] << 64) | (payload[2] << 128)
    check(output[0][2] == first_group & ((1 << 96) - 1), 'pixels 0 to 3 of the first group')
    check(output[1][2] == first_group >> 96, 'pixels 4 to 7 of the first group')
    check(receiver.counters['frames_done'] == 1, 'frames done not counted')
    report('frame encode, parse and bus order')

    # Correct one byte in each lane, across data and parity words
    regions = [bridge.Region(10, 12, 250, 299)]
    payload, words = random_frame(rng, regions)
    blocks = encode(encoder, words, rng)
    for lane, word in enumerate((1, 30, 31, 0, 15, 29, 7, 22)):
        blocks[lane][word] ^= 0x5A << (8 * lane)
    feed(receiver, blocks)
    check(receiver.frames[-1].status == 'done', 'frame with correctable errors dropped')
    check(receiver.frames[-1].payload == payload, 'correctable errors left in the payload')
    check(receiver.counters['corrected'] == 8, 'corrected count %d' % receiver.counters['corrected'])
    report('a byte error in each lane is corrected and counted')

    # Two errors in one lane drop the frame after its complete lines
    regions = [bridge.Region(20, 25, 100, 139)]
    payload, words = random_frame(rng, regions)
    blocks = encode(encoder, words, rng)
    blocks[12][4] ^= 0x33 << 24
    blocks[12][19] ^= 0x33 << 24
    feed(receiver, blocks)
    frame = receiver.frames[-1]
    check(frame.status == 'bad block', 'uncorrectable block did not end the frame')
    received = 12 * 30 - 4
    check(len(frame.payload) == received, 'payload before the bad block')
    check(len(frame.expected()) == (received // 120) * 80, 'only complete lines replayed')
    check(receiver.counters['uncorrectable'] == 1, 'uncorrectable not counted')
    report('a bad block drops the frame after its complete lines')

    # Parts of the line in progress that were complete may already be on the bus
    regions = [bridge.Region(60, 60, 230, 250)]
    payload, words = random_frame(rng, regions)
    blocks = encode(encoder, words, rng)
    blocks[2][7] ^= 0x44 << 8
    blocks[2][9] ^= 0x44 << 8
    feed(receiver, blocks)
    frame = receiver.frames[-1]
    check(frame.expected() == [], 'line in progress required')
    check(len(frame.allowed()) == 20 and frame.allowed()[-1][:2] == (60, 479),
          'complete stripe 0 part of the line in progress not allowed')
    report('complete parts of the line in progress are allowed')

    # Once the frame has started, the same parts are required
    frame.started = True
    check(frame.expected() == frame.allowed(), 'complete parts of a started frame not required')
    report('complete parts of a started frame are required')

    # Frame after a bad last block, and a block cut short
    payload, words = random_frame(rng, [bridge.Region(30, 30, 0, 9)])
    blocks = encode(encoder, words, rng)
    blocks[-1][2] ^= 0x11
    blocks[-1][3] ^= 0x11
    good_payload, good_words = random_frame(rng, [bridge.Region(31, 31, 5, 5)])
    feed(receiver, blocks + encode(encoder, good_words, rng))
    check(receiver.frames[-2].status == 'bad block', 'bad last block missed')
    check(receiver.frames[-1].status == 'done'
          and receiver.frames[-1].payload == good_payload, 'frame after a bad block lost')
    cut = encode(encoder, random_frame(rng, [bridge.Region(40, 41, 0, 959)])[1], rng)
    for cycle in bridge.link_cycles(cut[0]) + bridge.link_cycles(cut[1])[:17]:
        receiver.cycle(*cycle)
    check(receiver.frames[-1].status == 'open', 'cut block ended the frame too early')
    feed(receiver, cut[2:])
    check(receiver.frames[-1].status == 'bad block', 'cut block did not end the frame')
    report('bad last block and a block cut by link_start')

    # Descriptor errors
    cases = (
        ([bridge.Region(5, 6, 0, 1), bridge.Region(6, 7, 0, 1)], None),
        ([bridge.Region(5, 4, 0, 1)], None),
        ([bridge.Region(5, 1080, 0, 1)], None),
        ([bridge.Region(5, 5, 9, 8)], None),
        ([bridge.Region(5, 5, 0, 960)], None),
        ([], 0),
        ([bridge.Region(5, 5, 0, 0)], 129),
    )
    for regions, count in cases:
        before = receiver.counters['descriptor_errors']
        words = bridge.frame_words(regions, [], rng.getrandbits(64), count=count)
        feed(receiver, encode(encoder, words, rng))
        check(receiver.counters['descriptor_errors'] == before + 1,
              'descriptor error missed: %r count %r' % (regions, count))
        check(receiver.frames[-1].expected() == [], 'dropped list replayed')
    report('descriptor errors drop the frame')


def test_bands():
    packer = bridge.BandPacker()
    placed = packer.pack_frame([bridge.Region(0, 4, 0, 959)])
    check([band for _, band, _ in placed] == [0, 0, 1, 1, 2], 'two full lines a band')
    check(placed[1][2][3] == (3, 720, 720), 'second line at word 720 of stripe 3')
    placed = packer.pack_frame([bridge.Region(10, 10, 0, 959), bridge.Region(11, 20, 959, 959)])
    check(all(band == 3 for _, band, _ in placed), 'narrow lines share the band of a wide one')
    check(placed[-1][2] == [(3, 747, 3)], 'narrow line address %r' % (placed[-1][2],))
    placed = packer.pack_frame([bridge.Region(30, 31, 0, 959), bridge.Region(32, 32, 0, 0)])
    check([band for _, band, _ in placed] == [0, 0, 1], 'seam before the narrow line')
    check(placed[2][2] == [(0, 0, 3)], 'narrow line opens its band at word 0')
    placed = packer.pack_frame([bridge.Region(40, 40, 240, 479)])
    check(placed[0][1] == 2, 'first line of a frame opens a band')
    report('band packing')


def pick_traffic(model, rng, cycles):
    """Random writes, whole-group requests, seams and grants within the credits."""
    waits = []
    trace = []
    for _ in range(cycles):
        write = request = None
        if len(model.queue) < 6 and rng.random() < 0.7:
            band = (model.read_band + rng.randrange(2)) % bridge.BANDS
            write = (band, rng.randrange(1200), rng.random() < 0.05)
        if len(model.requests) < bridge.REQUEST_SLOTS and rng.random() < 0.5:
            if rng.random() < 0.03:
                request = 'seam'
            else:
                request = (3 * rng.randrange(400), 3 * rng.randrange(1, 5))
        grant = 1 if rng.random() < 0.5 else 0
        waits.append(model.wait_count)
        result = model.cycle(write, request, grant)
        trace.append((sorted(result['busy']), result['written'], sorted(result['reads'])))
    return max(waits), trace


def test_pick():
    # Run whole-group parts, which never let a write wait two cycles
    for seed in range(4):
        runs = {}
        for revision in bridge.REVISIONS:
            model = bridge.StripePick(revision)
            runs[revision] = pick_traffic(model, random.Random(seed), 4000)
            check(runs[revision][0] <= 1,
                  'revision %s waited %d cycles' % (revision, runs[revision][0]))
        check(runs['A'][1] == runs['B'][1], 'revisions differ on whole groups, seed %d' % seed)

    # Read the banks of one write every cycle until it takes them
    for revision in bridge.REVISIONS:
        model = bridge.StripePick(revision)
        written = None
        busy = []
        for cycle in range(60):
            write = (0, 0, False) if cycle == 3 else None
            request = (0, 2) if len(model.requests) < bridge.REQUEST_SLOTS else None
            result = model.cycle(write, request)
            busy.append(result['busy'])
            if result['written'] is not None:
                written = cycle
        if revision == 'B':
            check(written == 21, 'revision B wrote in cycle %r, not 21' % written)
            check(all(0 in banks for banks in busy[4:20]), 'revision B refusals in cycles 4 to 19')
            check(busy[21] == set() and busy[22] == {0, 1}, 'revision B holds the reads one cycle')
        else:
            check(written is not None and written > 21, 'revision A wrote in cycle %r' % written)
    try:
        bridge.StripePick('C')
        check(False, 'revision C accepted')
    except ValueError:
        pass

    # Find the smallest output FIFO that lets the rule act
    for depth, expected in ((10, False), (11, True)):
        taken = False
        for seed in range(8):
            model = bridge.StripePick('B', depth)
            traffic = random.Random(seed)
            for _ in range(3000):
                write = (0, traffic.choice((0, 1)), False) if len(model.queue) < 6 else None
                request = (0, 2) if len(model.requests) < bridge.REQUEST_SLOTS else None
                grant = 1 if traffic.random() < 0.9 else 0
                taken |= model.cycle(write, request, grant)['takeover']
        check(taken == expected, 'takeover at depth %d: %r' % (depth, taken))
    report('write pick and revision B takeover')


def main():
    rng = random.Random(2024)
    test_field()
    test_code(rng)
    test_scrambler(rng)
    test_frames(rng)
    test_bands()
    test_pick()
    if failures:
        print('MODEL SELFTEST FAIL (%d checks)' % len(failures))
        sys.exit(1)
    print('MODEL SELFTEST PASS')


if __name__ == '__main__':
    main()
