"""Unit tests of the reference model (python3 -m unittest discover model)."""

import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_map
import sdd_model as model

LEVEL = model.DEFAULT_LEVEL
ISI = model.DEFAULT_ISI


def plain_engine(block, level, isi, window):
    """Second, independent form of the engine.

    Path metrics are unbounded integers with an ordinary compare, and each
    state keeps its survivor history by block index instead of shifting
    columns.
    """
    def bit(symbol, index):
        return (symbol >> 1) & 1 if index == 0 else ((symbol >> 1) ^ symbol) & 1

    metrics = [0, 0, 0, 0]
    history = [{} for _ in range(4)]
    out = []
    for step, y in enumerate(block):
        cand = [[metrics[a] + min(abs(y - level[b] - isi[a]), 63) for a in range(4)] for b in range(4)]
        new_metrics = []
        new_history = []
        for b in range(4):
            winner = min(range(4), key=lambda a: (cand[b][a], a))
            rivals = []
            diffs = []
            for index in (0, 1):
                rival = min((a for a in range(4) if bit(a, index) != bit(winner, index)), key=lambda a: (cand[b][a], a))
                rivals.append(rival)
                diffs.append(min((cand[b][rival] - cand[b][winner]) >> 3, 7))
            path = {step - 1: [winner, diffs[0], diffs[1]]}
            for past in range(step - window, step - 1):
                if past not in history[winner]:
                    continue
                entry = list(history[winner][past])
                for index in (0, 1):
                    other = history[rivals[index]].get(past)
                    if other is not None and bit(entry[0], index) != bit(other[0], index):
                        entry[1 + index] = min(entry[1 + index], diffs[index])
                path[past] = entry
            new_metrics.append(cand[b][winner])
            new_history.append(path)
        metrics = new_metrics
        history = new_history
        position = step - 4 - window
        if 0 <= position < 128:
            best = min(range(4), key=lambda s: (metrics[s], s))
            symbol, rel0, rel1 = history[best][step - window]
            out.append((position, -rel0 if bit(symbol, 0) else rel0, -rel1 if bit(symbol, 1) else rel1))
    return out


def noisy_block(rng, level, isi, sigma, length=model.BLOCK_SYMBOLS):
    previous = rng.randrange(4)
    block = []
    for _ in range(length):
        symbol = rng.randrange(4)
        value = level[symbol] + isi[previous] + int(round(rng.gauss(0, sigma)))
        block.append(model.saturate(value, model.SYM_W))
        previous = symbol
    return block


class EngineTest(unittest.TestCase):

    def test_gray_map(self):
        pairs = [(model.gray_bit(symbol, 0), model.gray_bit(symbol, 1)) for symbol in range(4)]
        self.assertEqual(pairs, [(0, 0), (0, 1), (1, 1), (1, 0)])

    def test_branch_refs_exact(self):
        refs = model.branch_refs((-64, -1, 1, 63), (-64, -2, 2, 63))
        self.assertEqual(refs[0][0], -128)
        self.assertEqual(refs[3][3], 126)
        self.assertEqual(model.branch_metric(-64, 126), 63)

    def test_o1_max_log(self):
        # alpha 0, y = -1.5 level units (a unit is 16 here) between clean symbols
        rng = random.Random(11)
        sent = [rng.randrange(4) for _ in range(model.BLOCK_SYMBOLS)]
        block = [LEVEL[symbol] for symbol in sent]
        index = 60
        sent[index] = 1
        block[index] = -24
        result = model.run_engine(block, LEVEL, ISI)
        position, msb, lsb = result[index - model.LEAD_SYMBOLS]
        self.assertEqual(position, index - model.LEAD_SYMBOLS)
        self.assertEqual((msb, lsb), (4, -2))
        self.assertEqual(abs(msb) * 8 / 16, 2.0)
        self.assertEqual(abs(lsb) * 8 / 16, 1.0)

        # the ACS step one symbol later sees the differences directly
        metrics = [0, 0, 0, 0]
        for y in block[:index + 1]:
            metrics, _ = model.acs_step(metrics, y, model.branch_refs(LEVEL, ISI))
        _, decisions = model.acs_step(metrics, block[index + 1], model.branch_refs(LEVEL, ISI))
        winner, competitors, differences = decisions[sent[index + 1]]
        self.assertEqual(winner, 1)
        self.assertEqual(differences, [4, 2])

    def test_modulo_compare_pairs(self):
        rng = random.Random(12)
        for _ in range(20000):
            x = rng.randrange(-100000, 100000)
            y = x + rng.randrange(-127, 128)
            self.assertEqual(model.metric_less(x % 256, y % 256), x < y, (x, y))

    def test_modulo_engine_matches_plain(self):
        rng = random.Random(13)
        configs = [
            (LEVEL, ISI),
            ((-40, -14, 14, 40), (-12, -4, 4, 12)),
            ((-64, -21, 21, 63), (-30, -10, 10, 30)),
        ]
        for trial in range(60):
            level, isi = configs[trial % len(configs)]
            window = model.WINDOW_MIN + trial % (model.WINDOW_MAX - model.WINDOW_MIN + 1)
            sigma = (2, 8, 20, 60)[trial % 4]
            block = noisy_block(rng, level, isi, sigma)
            self.assertEqual(model.run_engine(block, level, isi, window), plain_engine(block, level, isi, window),
                             "trial %d" % trial)
        for trial in range(20):
            block = [rng.randrange(-64, 64) for _ in range(model.BLOCK_SYMBOLS)]
            self.assertEqual(model.run_engine(block, LEVEL, ISI), plain_engine(block, LEVEL, ISI, model.WINDOW))

    def test_all_positions_every_window(self):
        rng = random.Random(14)
        block = noisy_block(rng, LEVEL, ISI, 8)
        for window in range(model.WINDOW_MIN, model.WINDOW_MAX + 1):
            positions = [position for position, _, _ in model.run_engine(block, LEVEL, ISI, window)]
            self.assertEqual(positions, list(range(model.POSITIONS)), "window %d" % window)

    def test_short_block(self):
        rng = random.Random(15)
        block = noisy_block(rng, LEVEL, ISI, 8, length=100)
        result = model.run_engine(block, LEVEL, ISI, 8)
        self.assertEqual([position for position, _, _ in result], list(range(100 - 4 - 8)))
        self.assertEqual(model.run_engine(block[:12], LEVEL, ISI, 8), [])

    def test_window_limits(self):
        with self.assertRaises(ValueError):
            model.run_engine([0] * 10, LEVEL, ISI, 5)
        with self.assertRaises(ValueError):
            model.run_engine([0] * 10, LEVEL, ISI, 13)

    def test_noiseless_decodes(self):
        rng = random.Random(16)
        level, isi = (-40, -14, 14, 40), (-12, -4, 4, 12)
        sent = [rng.randrange(4) for _ in range(model.BLOCK_SYMBOLS + 1)]
        block = [level[sent[index]] + isi[sent[index - 1]] for index in range(1, len(sent))]
        for position, msb, lsb in model.run_engine(block, level, isi):
            symbol = sent[position + model.LEAD_SYMBOLS + 1]
            self.assertEqual(msb < 0, model.gray_bit(symbol, 0) == 1)
            self.assertEqual(lsb < 0, model.gray_bit(symbol, 1) == 1)
            self.assertNotEqual(msb, 0)
            self.assertNotEqual(lsb, 0)


class LaneTest(unittest.TestCase):

    def test_lane_word_packing(self):
        llrs = [(engine - 7, 7 - 2 * engine) for engine in range(8)]
        llrs = [(max(-7, msb), max(-7, lsb)) for msb, lsb in llrs]
        word = model.lane_word(llrs)
        for engine, (msb, lsb) in enumerate(llrs):
            self.assertEqual(model.lane_llr(word, engine, 0), msb)
            self.assertEqual(model.lane_llr(word, engine, 1), lsb)
            self.assertEqual((word >> (8 * engine)) & 0xF, msb & 0xF)

    def test_symbol_packing(self):
        symbols = [-64, 63, 0, -1, 5, -7, 40, -40]
        word = model.pack_symbols(symbols)
        self.assertEqual(word >> 49, 0x58)
        self.assertEqual(model.unpack_symbols(word), symbols)

    def test_lane_control(self):
        row = [0] * 8
        cycles = [(True, False, row)] * 5
        cycles += [(True, True, row)] + [(True, False, row)] * 150
        cycles += [(False, False, row)] * 3
        cycles += [(True, True, row)] + [(True, False, row)] * 9
        blocks, discarded = model.lane_control(cycles)
        self.assertEqual([len(block) for block in blocks], [144, 10])
        self.assertEqual(discarded, 7)

    def test_gray_counter(self):
        for value in range(256):
            self.assertEqual(model.gray_decode(model.gray_code(value)), value)
            self.assertEqual(bin(model.gray_code(value) ^ model.gray_code((value + 1) % 256)).count("1"), 1)


class MapTest(unittest.TestCase):

    def test_bus_order(self):
        order = model.bus_order()
        self.assertEqual(order[:6], [0, 16, 1, 17, 2, 18])
        self.assertEqual(order[30:36], [15, 31, 32, 48, 33, 49])
        self.assertEqual(sorted(order), list(range(128)))
        for cycle in range(0, 128, 2):
            self.assertEqual(order[cycle + 1], order[cycle] + 16)

    def test_output_source(self):
        self.assertEqual(model.output_source(0, 0), (0, 0, 0, 0))
        self.assertEqual(model.output_source(5, 4 * (2 * 3 + 1) + 2), (2, 3, 1, (5 + 48 + 64) % 128))

    def test_memory_path_matches_assembly(self):
        rng = random.Random(17)
        lane_words = [[rng.getrandbits(64) for _ in range(128)] for _ in range(4)]
        memory = model.FrameMemory()
        for slot in (3, 1):
            for lane in range(4):
                for position in range(128):
                    memory.write_lane_word(lane, slot, position, lane_words[lane][position])
            words = [memory.read_word(slot, model.bus_word(cycle)) for cycle in range(128)]
            self.assertEqual(words, model.assemble_frame(lane_words))

    def test_erase_clears_lanes(self):
        rng = random.Random(23)
        lane_words = [[rng.getrandbits(64) for _ in range(128)] for _ in range(4)]
        plain = model.assemble_frame(lane_words)
        self.assertEqual(model.assemble_frame(lane_words, erase=0), plain)
        self.assertEqual(model.assemble_frame(lane_words, erase=0xF), [0] * 128)
        for erase in range(16):
            erased = model.assemble_frame(lane_words, erase)
            self.assertEqual(erased, [word & model.erase_mask(erase) for word in plain])
            for cycle in (0, 77):
                for index in range(64):
                    nibble = (erased[cycle] >> (4 * index)) & 0xF
                    if (erase >> (index % 4)) & 1:
                        self.assertEqual(nibble, 0)
                    else:
                        self.assertEqual(nibble, (plain[cycle] >> (4 * index)) & 0xF)

        # Zeroed lane words through the memory give the same frame
        memory = model.FrameMemory()
        for lane in range(4):
            for position in range(128):
                word = 0 if lane == 2 else lane_words[lane][position]
                memory.write_lane_word(lane, 0, position, word)
        words = [memory.read_word(0, model.bus_word(cycle)) for cycle in range(128)]
        self.assertEqual(words, model.assemble_frame(lane_words, erase=0b0100))

    def test_map_checks(self):
        self.assertEqual(check_map.check(*check_map.MAPS["design"]), [])
        for name in check_map.MAPS:
            if name != "design":
                self.assertNotEqual(check_map.check(*check_map.MAPS[name], limit=1), [], name)


CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [int(line, 16) for line in lines if line]


class CaseFileTest(unittest.TestCase):

    def test_sizes_match_rtl_package(self):
        path = os.path.join(os.path.dirname(CASES), os.pardir, "rtl", "sdd_pkg.sv")
        with open(path) as handle:
            text = handle.read()
        for name, value in (("WINDOW", model.WINDOW), ("BLOCK_SYMBOLS", model.BLOCK_SYMBOLS),
                            ("POSITIONS", model.POSITIONS), ("JOIN_WINDOW", model.JOIN_WINDOW),
                            ("GAP_LIMIT", model.GAP_LIMIT), ("FIFO_DEPTH", model.FIFO_DEPTH)):
            match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
            self.assertIsNotNone(match, name)
            self.assertEqual(int(match.group(1)), value, name)

    def test_nominal_files_agree(self):
        folder = os.path.join(CASES, "nominal")
        config = [model.to_signed(value, 7) for value in read_hex(os.path.join(folder, "config.hex"))]
        level, isi = config[:4], config[4:]
        self.assertEqual(level, list(LEVEL))
        lanes_in = read_hex(os.path.join(folder, "lanes.hex"))
        lane_out = read_hex(os.path.join(folder, "lane_llr.hex"))
        bus_out = read_hex(os.path.join(folder, "llr.hex"))
        self.assertEqual(len(lanes_in), 12 * 4 * 144)
        self.assertEqual(len(lane_out), 12 * 4 * 128)
        self.assertEqual(len(bus_out), 12 * 128)

        frame = 1
        lane_words = []
        for lane in range(4):
            rows = [model.unpack_symbols(word) for word in lanes_in[(frame * 4 + lane) * 144:(frame * 4 + lane + 1) * 144]]
            blocks = [[row[engine] for row in rows] for engine in range(8)]
            for engine in range(7):
                self.assertEqual(blocks[engine][128:], blocks[engine + 1][:16])
            words = model.run_lane(blocks, level, isi)
            self.assertEqual(words, lane_out[(frame * 4 + lane) * 128:(frame * 4 + lane + 1) * 128])
            lane_words.append(words)
        self.assertEqual(model.assemble_frame(lane_words), bus_out[frame * 128:(frame + 1) * 128])


# Sequencer scenarios
#
# Lanes 1 to 3 run 40 lane cycles behind lane 0 unless a test says otherwise.

LEAD = 5
SKEW = 40


def lanes(frames, gaps=None, resets=None, cycles=None):
    gaps = gaps or {}
    resets = resets or {}
    cycles = cycles or {}
    result = []
    for lane in range(model.LANES):
        traffic = cycles.get(lane) or model.frame_traffic(frames, lead=LEAD + (SKEW if lane else 0), gaps=gaps.get(lane, ()))
        result.append(model.LaneInput(traffic, phase=37 * lane, resets=resets.get(lane, ())))
    return result


IDLE = (False, False, None)


def scheduled(starts, gaps=(), lengths=None):
    """Frame f from lane cycle starts[f], with gaps[f] as (symbol_index, length) pauses inside it."""
    gaps = dict(gaps)
    lengths = lengths or {}
    cycles = []
    for frame, start in enumerate(starts):
        if start < len(cycles):
            raise ValueError("frame %d starts before the one ahead of it ends" % frame)
        cycles.extend([IDLE] * (start - len(cycles)))
        pauses = dict(gaps.get(frame, ()))
        for index in range(lengths.get(frame, model.BLOCK_SYMBOLS)):
            cycles.extend([IDLE] * pauses.get(index, 0))
            cycles.append((True, index == 0, frame))
    return cycles


def periodic(frames, period, skew=None, shift=None, gaps=None, lengths=None, resets=None):
    """Frames every period lane cycles. skew is per lane, and shift, gaps and lengths per lane and frame."""
    result = []
    for lane in range(model.LANES):
        moved = (shift or {}).get(lane, {})
        starts = [LEAD + (skew or {}).get(lane, 0) + period * frame + moved.get(frame, 0) for frame in range(frames)]
        traffic = scheduled(starts, (gaps or {}).get(lane, {}), (lengths or {}).get(lane))
        result.append(model.LaneInput(traffic, phase=37 * lane, resets=(resets or {}).get(lane, ())))
    return result


class SequencerTest(unittest.TestCase):

    def test_steady_frames(self):
        system = model.FrameSystem(lanes(8)).run(1500)
        self.assertEqual(system.frame_ids(), list(range(8)))
        self.assertEqual(system.sequencer.frames_dropped, 0)
        first = system.bus[0][0]
        self.assertEqual([cycle for cycle, _, _, _ in system.bus[:128]], list(range(first, first + 128)))
        self.assertEqual([word for _, _, word, _ in system.bus[:128]], model.bus_order())

    def reset_scenario(self, align_rule):
        # Lane 0 resets just after opening frame 3's slot, after it finished frame 2
        # but before lanes 1 to 3 finish it, so frame 2 completes with lane 0 in it.
        start = LEAD + 3 * model.BLOCK_SYMBOLS + 20
        system = model.FrameSystem(lanes(10, resets={0: [(start, start + 5)]}), align_rule=align_rule).run(1800)
        return system

    def test_lane_reset_rejoins(self):
        system = self.reset_scenario("epoch")
        timeline = system.timeline()
        self.assertIn("lane 1 opens slot", timeline)
        self.assertIn("window expired without lane 0", timeline)
        self.assertNotIn("hold-out", timeline)
        self.assertEqual(system.held_out(), [False] * 4)
        self.assertEqual(system.frame_ids(), [0, 1, 2, 4, 5, 6, 7, 8])
        self.assertEqual(system.sequencer.frames_dropped, 2)

        # the slot lanes 1 to 3 open is 104 lane cycles ahead of lane 0's return
        opened = [time for time, text in system.events if text.startswith("lane 1 opens")][0]
        returned = [time for time, text in system.events if text.startswith("lane 0 opens") and time > opened][0]
        self.assertAlmostEqual((returned - opened) / model.LANE_PERIOD, 104, delta=2)

    def test_lane_reset_literal_rule_fails(self):
        system = self.reset_scenario("literal")
        self.assertTrue(system.held_out()[0])
        self.assertEqual(system.frame_ids(), [0, 1, 2])

    def gap_scenario(self, gap, holdout=True):
        system = model.FrameSystem(lanes(12, gaps={2: [(3 * model.BLOCK_SYMBOLS + 60, gap)]}), holdout=holdout)
        return system.run(2200)

    def test_gap_holds_lane_out(self):
        for gap in (100, 120, 150, 180):
            with self.subTest(gap=gap):
                system = self.gap_scenario(gap)
                self.assertEqual(system.held_out(), [False, False, True, False])
                self.assertEqual(system.frame_ids(), [0, 1, 2])
                self.assertGreaterEqual(system.sequencer.frames_dropped, 8)
                self.assertIn("lane 2 held out after a gap of %d cycles" % (model.GAP_LIMIT + 1), system.timeline())

    def test_gap_without_holdout_mixes_frames(self):
        mixed = [gap for gap in (100, 120, 150, 180) if None in self.gap_scenario(gap, holdout=False).frame_ids()]
        self.assertTrue(mixed)

    def test_gap_limit_edge(self):
        # Lane 0 leads by 40 cycles, so a gap there leaves the lanes within the window.
        for gap, held in ((model.GAP_LIMIT, False), (model.GAP_LIMIT + 1, True)):
            with self.subTest(gap=gap):
                system = model.FrameSystem(lanes(12, gaps={0: [(3 * model.BLOCK_SYMBOLS + 60, gap)]})).run(2200)
                self.assertEqual(system.held_out(), [held, False, False, False])
                self.assertEqual(system.frame_ids(), [0, 1, 2] if held else list(range(12)))

    def test_holdout_survives_core_reset(self):
        gap = 120
        slipped = model.frame_traffic(18, lead=LEAD + SKEW, gaps=[(3 * model.BLOCK_SYMBOLS + 60, gap)])
        aligned = model.frame_traffic(18, lead=LEAD + SKEW)
        cut = 1450
        traffic = {2: slipped[:cut] + aligned[cut:]}

        # core reset only: lane 2 stays out and nothing leaves after it
        system = model.FrameSystem(lanes(18, cycles=traffic), core_resets=[(1000, 1005)]).run(2700)
        self.assertEqual(system.held_out(), [False, False, True, False])
        self.assertEqual(system.frame_ids(), [0, 1, 2])
        self.assertNotIn("hold-out request", system.timeline())

        # a later reset of lane 2 alone brings it back
        system = model.FrameSystem(lanes(18, cycles=traffic, resets={2: [(1500, 1504)]}),
                                   core_resets=[(1000, 1005)]).run(2900)
        self.assertEqual(system.held_out(), [False] * 4)
        ids = system.frame_ids()
        self.assertEqual(ids[:3], [0, 1, 2])
        self.assertGreater(len(ids), 4)
        self.assertNotIn(None, ids)


class JoinTest(unittest.TestCase):
    """Joining timed from the accepted frame starts, and the hold-outs that follow a lost frame."""

    PERIOD = 264

    def test_gaps_before_first_word_still_join(self):
        # In frame 2 lane 2 pauses before block index 10, where its first word leaves the partition.
        plans = [({2: {2: 32}}, [(index, 20)]) for index in range(1, 11)]
        plans += [({}, [(first, 30), (second, 30)]) for first in range(1, 5) for second in range(6, 11)]
        for shift, pauses in plans:
            with self.subTest(shift=shift, pauses=pauses):
                lanes_in = periodic(5, self.PERIOD, shift=shift, gaps={2: {2: pauses}})
                system = model.FrameSystem(lanes_in).run(1800)
                self.assertEqual(system.frame_ids(), list(range(5)))
                self.assertEqual(system.held_out(), [False] * 4)
                self.assertEqual(system.sequencer.frames_dropped, 0)

    def test_early_start_never_joins(self):
        # Lane 1 starts frame 2 60 cycles early, and its gaps bring its first word level with the others.
        # Its slot is opened aligned and expires before they start, so they are held out.
        for first in range(1, 5):
            for second in range(6, 11):
                with self.subTest(first=first, second=second):
                    lanes_in = periodic(5, self.PERIOD, shift={1: {2: -60}}, gaps={1: {2: [(first, 25), (second, 25)]}})
                    system = model.FrameSystem(lanes_in).run(1800)
                    self.assertEqual(system.frame_ids(), [0, 1])
                    self.assertEqual(system.held_out(), [True, False, True, True])
                    self.assertIn("window expired without lane 0,2,3", system.timeline())

    def test_lane_reset_takes_peer_alignment(self):
        # Lane 0's reset drops the slot it opened with lane 1. At the shorter delays lanes 2 and 3 start
        # after that and open a slot of their own, whose expiry must not hold lane 1 out.
        period = 576
        frame_start = LEAD + 2 * period
        length = round(60000 / model.LANE_PERIOD)
        for delay in range(27, 40):
            with self.subTest(delay=delay):
                resets = {0: [(frame_start + delay, frame_start + delay + length)]}
                lanes_in = periodic(6, period, skew={2: 30, 3: 30}, resets=resets)
                system = model.FrameSystem(lanes_in).run(4400)
                self.assertEqual(system.frame_ids(), [0, 1, 3, 4, 5])
                self.assertEqual(system.held_out(), [False] * 4)
                self.assertNotIn("hold-out request", system.timeline())

    def test_gap_hold_out_takes_peer_alignment(self):
        # Lane 0 is held out by a gap of 49 in frame 2, after its first word, while lanes 2 and 3 join late.
        traffic = {lane: model.frame_traffic(6, lead=LEAD + (47 if lane >= 2 else 0)) for lane in range(model.LANES)}
        traffic[0] = model.frame_traffic(6, lead=LEAD, gaps=[(2 * model.BLOCK_SYMBOLS + 11, 49)])
        system = model.FrameSystem(lanes(6, cycles=traffic)).run(1400)
        self.assertEqual(system.held_out(), [True, False, False, False])
        self.assertEqual(system.frame_ids(), [0, 1])
        self.assertNotIn("hold-out request", system.timeline())

    def test_short_frame_clears_opener(self):
        # Lane 0 cuts frame 2 off after 20 symbols and starts frame 3 78 cycles early, pausing 32 cycles
        # before its first word. Frame 2's slot is too old to rejoin, so lane 0 gives up its place there
        # and opens a slot unaligned, whose expiry must not hold lanes 1 to 3 out.
        lanes_in = periodic(6, model.BLOCK_SYMBOLS, shift={0: {3: -78}}, gaps={0: {3: [(5, 32)]}}, lengths={0: {2: 20}})
        system = model.FrameSystem(lanes_in).run(1300)
        self.assertEqual(system.held_out(), [False] * 4)
        self.assertEqual(system.frame_ids(), [0, 1, 4, 5])
        timeline = system.timeline()
        self.assertNotIn("hold-out request", timeline)
        given_up = re.search(r"lane 0 gives up slot (\d) \(short frame\)", timeline)
        self.assertIsNotNone(given_up)
        self.assertIn("slot %s dropped (window expired without lane 0)" % given_up.group(1), timeline)
        expired = re.search(r"slot (\d) dropped \(window expired without lane 1,2,3\)", timeline)
        self.assertIsNotNone(expired)
        self.assertIn("lane 0 opens slot %s\n" % expired.group(1), timeline)


def planned(frames):
    """A lane's cycles from (start, frame, length) entries in time order."""
    cycles = []
    for start, frame, length in frames:
        if start < len(cycles):
            raise ValueError("frame %s starts before the one ahead of it ends" % frame)
        cycles.extend([IDLE] * (start - len(cycles)))
        cycles.extend((True, index == 0, frame) for index in range(length))
    return cycles


class ShortFrameTest(unittest.TestCase):
    """Short frames right before frame 2 give up their places and rejoin the slot for the whole frame."""

    PERIOD = 576

    def run_frames(self, shorts, delays):
        # Lane l sends the short frames of lengths shorts[l] delays[l] cycles after frame 2's start, then frame 2.
        lanes_in = []
        for lane in range(model.LANES):
            plan = [(LEAD + self.PERIOD * frame, frame, model.BLOCK_SYMBOLS) for frame in (0, 1)]
            start = LEAD + 2 * self.PERIOD + delays[lane]
            for length in shorts[lane]:
                plan.append((start, "short", length))
                start += length
            plan.append((start, 2, model.BLOCK_SYMBOLS))
            plan += [(LEAD + self.PERIOD * frame, frame, model.BLOCK_SYMBOLS) for frame in (3, 4)]
            lanes_in.append(model.LaneInput(planned(plan), phase=37 * lane))
        return model.FrameSystem(lanes_in).run(3100)

    def check(self, system, dropped):
        self.assertEqual(system.frame_ids(), list(range(5)))
        self.assertEqual(system.sequencer.frames_out, 5)
        self.assertEqual(system.sequencer.frames_dropped, dropped)
        self.assertEqual(system.held_out(), [False] * 4)
        self.assertNotIn("hold-out request", system.timeline())

    def check_realigned(self, system):
        # Every lane gave up a place in frame 2's slot, so its completion aligns nobody and frame 3's does.
        openings = [text for _, text in system.events if text.startswith("lane 0 opens slot")]
        self.assertEqual([text.endswith("(aligned)") for text in openings], [False, True, True, False, True])

    def test_one_symbol_frames(self):
        for delay in (0, 1, 2, 3, 5, 8, 16, 32):
            with self.subTest(delay=delay):
                system = self.run_frames([[1]] * 4, [0, delay, delay, delay])
                self.check(system, 1)
                self.check_realigned(system)

    def test_short_frames(self):
        # Delays below and above the short frame's length, and lengths on both sides of the first word
        for length in (2, 5, 10, 11, 17, 24, 60, 137):
            for delay in (0, 3, 12, 32):
                with self.subTest(length=length, delay=delay):
                    system = self.run_frames([[length]] * 4, [0, delay, delay, delay])
                    self.check(system, 1)

    def test_burst(self):
        # Every short frame moves the slot on by one generation, so each is counted once.
        for spread in (0, 8):
            with self.subTest(spread=spread):
                system = self.run_frames([[12, 1, 1, 1]] * 4, [spread * lane for lane in range(model.LANES)])
                self.check(system, 4)
                self.check_realigned(system)

    def test_short_frame_on_one_lane(self):
        # Lanes 1 to 3 start frame 2 three cycles after lane 0's whole frame 2 starts.
        for length in (1, 11):
            with self.subTest(length=length):
                system = self.run_frames([[length], [], [], []], [0] + [length + 3] * 3)
                self.check(system, 1)
                self.assertIsNone(re.search(r"slot \d dropped", system.timeline()))

    def test_opener_gives_up_place(self):
        # Lane 0 opens frame 2's slot aligned with a short frame 78 cycles early and gives up its place
        # 20 cycles later. The slot expires before lanes 1 to 3 start, and its expiry holds nobody out.
        system = self.run_frames([[20], [], [], []], [-78, 0, 0, 0])
        timeline = system.timeline()
        expired = re.search(r"slot (\d) dropped \(window expired without lane 1,2,3\)", timeline)
        self.assertIsNotNone(expired)
        self.assertIn("lane 0 opens slot %s (aligned)" % expired.group(1), timeline)
        self.assertIn("lane 0 gives up slot %s (short frame)" % expired.group(1), timeline)
        self.assertIn("slot %s opener unaligned" % expired.group(1), timeline)
        self.assertEqual(system.frame_ids(), [0, 1, 3, 4])
        self.assertEqual(system.held_out(), [False] * 4)
        self.assertNotIn("hold-out request", timeline)
        self.assertEqual(system.sequencer.frames_dropped, 3)


class FarJoinTest(unittest.TestCase):
    """Short frames on one lane never let frame starts 51 or more lane cycles apart leave as one frame."""

    PERIOD = ShortFrameTest.PERIOD
    run_frames = ShortFrameTest.run_frames
    check = ShortFrameTest.check

    def check_dropped(self, system, dropped):
        self.assertEqual(system.frame_ids(), [0, 1, 3, 4])
        self.assertEqual(system.sequencer.frames_dropped, dropped)
        self.assertEqual(system.held_out(), [False] * 4)
        self.assertNotIn("hold-out request", system.timeline())
        self.assertIn("too old)", system.timeline())

    def test_short_frames_on_one_lane(self):
        # Lane 2's frame 2 starts 80 to 127 lane cycles after the other lanes'
        for shorts in ([40, 40], [30, 47, 40], [47, 47, 33]):
            with self.subTest(shorts=shorts):
                system = self.run_frames([[], [], shorts, []], [0] * 4)
                self.check_dropped(system, len(shorts) + 1)

    def test_slipped_lane(self):
        # Lane 3's short frame restarts the window, and lane 2 joins it 55 to 70 lane cycles after lanes 0 and 1
        for delay in (55, 60, 70):
            with self.subTest(delay=delay):
                system = self.run_frames([[], [], [], [40]], [0, 0, delay, 0])
                self.check_dropped(system, 2)

    def test_near_lane_joins(self):
        # 45 lane cycles apart is inside the window, so frame 2 leaves
        system = self.run_frames([[], [], [], [40]], [0, 0, 45, 0])
        self.check(system, 1)

    def test_long_burst(self):
        # Eight short frames on every lane, lanes 1 to 3 20 cycles behind: the 3-bit counts wrap, so the
        # eight short frames count 16, but frame 2 still leaves
        system = self.run_frames([[12] + [1] * 7] * 4, [0, 20, 20, 20])
        self.check(system, 16)


class RingTest(unittest.TestCase):
    """The register ring node's address map and ADDRESS_ERROR flag (added by ECO 2 in release 1.4)."""

    UNMAPPED = list(range(0x0A, 0x10)) + list(range(0x20, 0x100))

    def run_words(self, words, flag=False):
        for word in words:
            flag = model.address_error_next(flag, word)
        return flag

    def test_address_map(self):
        mapped = [address for address in range(256) if model.ring_mapped(address)]
        self.assertEqual(mapped, list(range(0x00, 0x0A)) + list(range(0x10, 0x20)))

    def test_status_fields(self):
        self.assertEqual(model.REVISION, 4)
        self.assertEqual(model.status_fields(False), 0x4000)
        self.assertEqual(model.status_fields(True), 0x4200)
        self.assertEqual(model.status_fields(True, revision=3), 0x3200)
        self.assertEqual(model.status_fields(True, revision=2), 0x2200)
        self.assertEqual(model.status_fields(True, revision=1), 0x1200)
        self.assertEqual(model.status_fields(True, revision=0), 0x0200)
        self.assertEqual(model.RING_ID, 0x5DD0)

    def test_unmapped_requests_set_the_flag(self):
        for address in self.UNMAPPED:
            for write in (0, 1):
                with self.subTest(address=address, write=write):
                    self.assertTrue(model.address_error_next(False, model.ring_word(1, write, 0, address, 0xFFFF)))

    def test_mapped_requests_leave_the_flag(self):
        for address in range(0x20):
            if address in self.UNMAPPED or address == model.RING_CONTROL:
                continue
            for write in (0, 1):
                for flag in (False, True):
                    word = model.ring_word(1, write, 0, address, 0xFFFF)
                    self.assertEqual(model.address_error_next(flag, word), flag)

    def test_forwarded_and_passing_words_leave_the_flag(self):
        for address in (0x0A, 0x0F, 0x20, 0xFF, model.RING_CONTROL):
            for write in (0, 1):
                for flag in (False, True):
                    forwarded = model.ring_word(1, write, 1, address, 0xFFFF)
                    passing = model.ring_word(0, write, 0, address, 0xFFFF)
                    self.assertEqual(model.address_error_next(flag, forwarded), flag)
                    self.assertEqual(model.address_error_next(flag, passing), flag)

    def test_clear_error(self):
        def control(data):
            return model.ring_word(1, 1, 0, model.RING_CONTROL, data)

        self.assertFalse(model.address_error_next(True, control(model.CLEAR_ERROR)))
        self.assertFalse(model.address_error_next(True, control(0xFFFF)))
        for data in (0x0000, 0x0001, 0x0002, 0x0003, 0xFFFB):
            self.assertTrue(model.address_error_next(True, control(data)))
        self.assertTrue(model.address_error_next(True, model.ring_word(1, 0, 0, model.RING_CONTROL)))
        self.assertFalse(model.address_error_next(False, control(model.CLEAR_ERROR)))

    def test_reset(self):
        unmapped = model.ring_word(1, 0, 0, 0x20)
        self.assertFalse(model.address_error_next(True, unmapped, reset=True))
        # a request in the first cycle after the reset sets it again
        flag = model.address_error_next(True, 0, reset=True)
        self.assertTrue(model.address_error_next(flag, unmapped))

    def test_sequence(self):
        words = [model.ring_word(1, 0, 0, 0x0F), model.ring_word(1, 0, 0, model.RING_STATUS)]
        self.assertTrue(self.run_words(words))
        words.append(model.ring_word(1, 1, 0, model.RING_CONTROL, model.CLEAR_ERROR))
        self.assertFalse(self.run_words(words))
        words.append(model.ring_word(1, 1, 0, 0x09, 0x000F))
        self.assertFalse(self.run_words(words))


if __name__ == "__main__":
    unittest.main()
