# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pfe_model as model
from pfe_model import Beat, PfeEngine, PfeTop, segment_beats


class WrongRotationEngine(PfeEngine):
    """Rotates the newest byte by 2 instead of 3, a model that must not pass."""

    def bucket(self, window):
        oldest, second, third, newest = window
        return oldest ^ model.rotl8(second, 1) ^ model.rotl8(third, 2) ^ model.rotl8(newest, 2)


# Setting PFE_MODEL_MUTANT=rotation runs every example against the wrong model.
ENGINE_CLASS = WrongRotationEngine if os.environ.get("PFE_MODEL_MUTANT") == "rotation" else PfeEngine

# Signatures one group each, length 4 + group
SIGNATURES = [
    (0, b"ABCD"),
    (1, b"QUAIL"),
    (2, b"PLOVER"),
    (3, b"BITTERN"),
    (4, b"KITTIWAK"),
    (5, b"GUILLEMOT"),
    (6, b"SHEARWATER"),
    (7, b"NIGHTINGALE"),
]

# A window of zeros in front of "E" flags only if the engine hashes before the flow.
ZERO_TRAP = (0, b"\x00\x00\x00E")

FILLER = b"-" * 64


def load_table(engine, table):
    """Write every bucket through configuration packets and check the answers."""
    for bucket, bitmap in enumerate(table):
        records = engine.accept(Beat.config(model.OP_TABLE_WRITE, tag=bucket & 0xF,
                                            index=bucket, bitmap=bitmap))
        assert records == [model.response_record(model.OP_TABLE_WRITE, bucket & 0xF, bucket)]


def candidates(records):
    found = []
    for record in records:
        fields = model.decode_record(record)
        if fields["kind"] == 0:
            found.append((fields["slot"], fields["group"], fields["offset"]))
    return found


def one_beat(payload, slot, **options):
    return Beat.payload(payload, slot, True, True, **options)


class Examples:
    """Hand-worked cases. The expected values are worked out from the rules, not by the model."""

    engine_class = PfeEngine

    def engine(self, signatures=SIGNATURES, groups=8):
        engine = self.engine_class(groups)
        load_table(engine, model.signature_table(signatures))
        return engine

    def test_hash_by_hand(self):
        # 0x41 ^ rotl(0x42,1)=0x84 ^ rotl(0x43,2)=0x0d ^ rotl(0x44,3)=0x22
        self.assertEqual(self.engine_class().bucket(b"ABCD"), 0xEA)
        # 0x01 ^ 0x02 ^ 0x04 ^ 0x08
        self.assertEqual(self.engine_class().bucket(b"\x01\x01\x01\x01"), 0x0F)
        # 0x80 ^ rotl(0x80,1)=0x01 ^ rotl(0x80,2)=0x02 ^ rotl(0x80,3)=0x04
        self.assertEqual(self.engine_class().bucket(b"\x80\x80\x80\x80"), 0x87)

    def test_table_by_hand(self):
        table = model.signature_table([(0, b"ABCD")])
        self.assertEqual(table[0xEA], 0xFF)
        self.assertEqual(table[0x00], 0x7F)
        self.assertEqual(table.count(0x7F), 255)

    def test_four_byte_signature(self):
        engine = self.engine([(0, b"ABCD")])
        records = engine.accept(one_beat(b"--ABCD--", 4))
        self.assertEqual(candidates(records), [(4, 0, 5)])

    def test_eleven_byte_signature_across_beats(self):
        engine = self.engine()
        payload = b"0123456789" + b"NIGHTINGALE" + b"++"
        records = engine.run(segment_beats(payload, 17))
        self.assertEqual(candidates(records), [(17, 7, 20)])

    def test_signature_across_segments(self):
        engine = self.engine()
        first = engine.run(segment_beats(b"=======PLOV", 3))
        second = engine.run(segment_beats(b"ER====", 3))
        self.assertEqual(candidates(first), [])
        self.assertEqual(candidates(second), [(3, 2, 12)])

    def test_signature_at_flow_start(self):
        engine = self.engine()
        for group, signature in SIGNATURES:
            with self.subTest(length=len(signature)):
                slot = 100 + group
                records = engine.run(segment_beats(signature + b"-----", slot))
                self.assertEqual(candidates(records), [(slot, group, len(signature) - 1)])

    def test_hit_at_last_valid_byte(self):
        engine = self.engine()
        for count in range(1, 17):
            with self.subTest(st_count=count):
                slot = count
                flow = b"-" * (16 + count - 4) + b"ABCD"
                first = Beat.payload(flow[:16], slot, True, False)
                second = Beat.payload(flow[16:], slot, False, True, junk=b"ABCDABCDABCDABCD")
                records = engine.run([first, second])
                self.assertEqual(candidates(records), [(slot, 0, 15 + count)])

    def test_short_first_segments(self):
        engine = self.engine(SIGNATURES + [ZERO_TRAP])
        for length in (1, 2, 3):
            with self.subTest(first_segment=length):
                slot = 40 + length
                head = b"ABCD"[:length]
                tail = b"ABCD"[length:] + b"--"
                first = engine.accept(one_beat(head, slot))
                second = engine.accept(one_beat(tail, slot))
                self.assertEqual(candidates(first), [])
                self.assertEqual(candidates(second), [(slot, 0, 3)])
                self.assertEqual(engine.context(slot).carried_count, 3)

        # a flow that opens with E never hashes the zeros in front of it
        records = engine.run([one_beat(b"E", 50), one_beat(b"-", 50)])
        self.assertEqual(candidates(records), [])
        self.assertEqual(engine.context(50).carried_count, 2)

    def test_clear_between_segments(self):
        engine = self.engine()
        engine.accept(one_beat(b"--ABC", 9))
        cleared = engine.accept(Beat.config(model.OP_CLEAR_SLOT, tag=5, index=9))
        self.assertEqual(cleared, [(1 << 39) | (3 << 36) | (5 << 32) | 9])
        records = engine.accept(one_beat(b"D-ABCD", 9))
        self.assertEqual(candidates(records), [(9, 0, 5)])

        # without the clear the flow goes on
        engine.accept(one_beat(b"--ABC", 10))
        records = engine.accept(one_beat(b"D-ABCD", 10))
        self.assertEqual(candidates(records), [(10, 0, 5), (10, 0, 10)])

        # clear all acts the same way
        engine.accept(one_beat(b"--ABC", 11))
        cleared = engine.accept(Beat.config(model.OP_CLEAR_ALL, tag=6, index=9))
        self.assertEqual(cleared, [(1 << 39) | (4 << 36) | (6 << 32)])
        records = engine.accept(one_beat(b"D", 11))
        self.assertEqual(candidates(records), [])

    def test_offset_wrap(self):
        engine = self.engine()
        engine.accept(one_beat(b"----AB", 200))
        engine.set_offset(200, (1 << 28) - 1)
        records = engine.accept(one_beat(b"CD-ABCD", 200))
        self.assertEqual(candidates(records), [(200, 0, 0), (200, 0, 5)])
        self.assertEqual(engine.context(200).offset, 6)

        # offset 0 on a flow with carried bytes still hashes across the boundary
        engine.accept(one_beat(b"---ABC", 201))
        engine.set_offset(201, 0)
        records = engine.accept(one_beat(b"D", 201))
        self.assertEqual(candidates(records), [(201, 0, 0)])

    def test_table_write_order(self):
        # ABCD everywhere but its last window, QUAIL as it stands
        bucket = model.bucket_of(b"ABCD")
        table = model.signature_table([(0, b"ABCD"), (1, b"QUAIL")])
        table[bucket] &= ~0x80
        engine = self.engine_class()
        load_table(engine, table)
        old = 0x3F7F
        new = 0x3FFF
        self.assertEqual(table[bucket], old)

        # the first half of the signature goes in before the write
        before = engine.accept(one_beat(b"ABCD--AB", 7))
        write = engine.accept(Beat.config(model.OP_TABLE_WRITE, tag=2, index=bucket, bitmap=new))
        after = engine.accept(one_beat(b"CD", 7))
        read = engine.accept(Beat.config(model.OP_TABLE_READ, tag=3, index=bucket, bank=9))
        self.assertEqual(candidates(before), [])
        self.assertEqual(write, [(1 << 39) | (1 << 36) | (2 << 32) | bucket])
        self.assertEqual(candidates(after), [(7, 0, 9)])
        self.assertEqual(read, [(1 << 39) | (2 << 36) | (3 << 32) | new])

        # every record of one engine keeps stream order
        engine.accept(Beat.config(model.OP_TABLE_WRITE, index=bucket, bitmap=old))
        stream = [one_beat(b"ABCD", 8), Beat.config(model.OP_TABLE_WRITE, tag=1, index=bucket,
                                                      bitmap=new), one_beat(b"ABCD", 8)]
        records = engine.run(stream)
        self.assertEqual([model.decode_record(record)["kind"] for record in records], [1, 0])
        self.assertEqual(candidates(records), [(8, 0, 7)])


    def test_lane_then_group(self):
        engine = self.engine([(0, b"ABCD"), (1, b"XABCD")])
        records = engine.accept(one_beat(b"XABCD-ABCD", 6))
        self.assertEqual(candidates(records), [(6, 0, 4), (6, 1, 4), (6, 0, 9)])


class ModelExamples(Examples, unittest.TestCase):
    engine_class = ENGINE_CLASS


class ConfigurationTest(unittest.TestCase):
    def response(self, engine, opcode, **fields):
        records = engine.accept(Beat.config(opcode, **fields))
        self.assertEqual(len(records), 1)
        decoded = model.decode_record(records[0])
        self.assertEqual(decoded["kind"], 1)
        self.assertEqual(decoded["opcode"], opcode)
        return decoded

    def test_every_opcode(self):
        engine = PfeEngine()
        junk = (1 << 35) - 1
        self.assertEqual(self.response(engine, model.OP_NOP, tag=0xA, ignored=junk)["result"], 0)
        self.assertEqual(self.response(engine, model.OP_TABLE_WRITE, index=0x33,
                                       bitmap=0x0123456789ABCDEF, ignored=junk)["result"], 0x33)
        low = self.response(engine, model.OP_TABLE_READ, index=0x33, bank=15, half=0)
        high = self.response(engine, model.OP_TABLE_READ, index=0x33, bank=0, half=1)
        self.assertEqual((low["result"], high["result"]), (0x89ABCDEF, 0x01234567))
        self.assertEqual(self.response(engine, model.OP_CLEAR_SLOT, index=0xC4)["result"], 0xC4)
        self.assertEqual(self.response(engine, model.OP_CLEAR_ALL, index=0xC4)["result"], 0)
        self.assertEqual(self.response(engine, model.OP_STATUS, tag=1)["result"], 8)
        reserved = self.response(engine, model.OP_RESERVED, tag=0xF, ignored=junk)
        self.assertEqual((reserved["tag"], reserved["result"]), (0xF, 0xFFFFFFFF))

    def test_bist_and_status(self):
        engine = PfeEngine(groups=7, bist_fault_mask=(1 << 16) | (1 << 3))
        self.assertEqual(self.response(engine, model.OP_STATUS)["result"], 7)
        engine.accept(one_beat(b"abc", 1))
        bist = self.response(engine, model.OP_BIST, tag=4)
        self.assertEqual(bist["result"], 0x80010008)
        self.assertIsNone(engine.context(1))
        self.assertEqual(self.response(engine, model.OP_STATUS)["result"], 7 | 0x10 | (0x10008 << 5))
        with self.assertRaises(model.UndefinedOutcome):
            engine.accept(Beat.config(model.OP_TABLE_READ, index=5))
        with self.assertRaises(model.UndefinedOutcome):
            engine.accept(one_beat(b"abcd", 1))

        # a clean run reports 0 and reset clears the status
        engine = PfeEngine(groups=6)
        self.assertEqual(self.response(engine, model.OP_BIST)["result"], 0)
        self.assertEqual(self.response(engine, model.OP_STATUS)["result"], 6 | 0x10)
        engine.reset()
        self.assertEqual(self.response(engine, model.OP_STATUS)["result"], 6)

    def test_groups_six(self):
        engine = PfeEngine(groups=6)
        load_table(engine, model.signature_table(SIGNATURES))
        records = engine.run(segment_beats(b"--SHEARWATER--NIGHTINGALE--GUILLEMOT", 5))
        self.assertEqual(candidates(records), [(5, 5, 35)])

    def test_protocol_errors(self):
        engine = PfeEngine()
        with self.assertRaises(model.ProtocolError):
            engine.accept(Beat(cfg=True, start=True, end=False))
        engine.accept(Beat.payload(b"x", 1, True, False))
        with self.assertRaises(model.ProtocolError):
            engine.accept(Beat.config(model.OP_NOP))


class TopTest(unittest.TestCase):
    def streams(self):
        table = model.signature_table(SIGNATURES)
        streams = [[] for _ in range(model.ENGINES)]
        for bucket, bitmap in enumerate(table):
            streams[bucket % 8].append(Beat.config(model.OP_TABLE_WRITE, index=bucket,
                                                   bitmap=bitmap, all_engines=True))
        for port in range(model.ENGINES):
            streams[port] += segment_beats(b"--ABCD--QUAIL" + bytes([65 + port]) * 20, port)
            streams[port].append(Beat.config(model.OP_STATUS, tag=port))
        return streams

    def reference(self, streams):
        top = PfeTop()
        records = []
        for round_number in range(max(len(stream) for stream in streams)):
            for port, stream in enumerate(streams):
                if round_number < len(stream):
                    records += top.accept(port, stream[round_number])
        return records

    def test_broadcast_reaches_every_engine(self):
        records = self.reference(self.streams())
        self.assertEqual(len(records), 256 * 8 + 8 * 2 + 8)
        for number in range(model.ENGINES):
            mine = [record & ((1 << 40) - 1) for record in records if record >> 40 == number]
            self.assertEqual(candidates(mine), [(number, 0, 5), (number, 1, 12)])

    def test_checker_accepts_other_interleaving(self):
        streams = self.streams()
        records = self.reference(streams)
        self.assertEqual(model.check_top_output(streams, records), [])
        regrouped = sorted(records, key=lambda record: record >> 40)
        self.assertEqual(model.check_top_output(streams, regrouped), [])

    def test_checker_rejects_bad_output(self):
        streams = self.streams()
        records = self.reference(streams)
        last, before_last = [index for index, record in enumerate(records) if record >> 40 == 2][-1:-3:-1]
        swapped = list(records)
        swapped[last], swapped[before_last] = swapped[before_last], swapped[last]
        self.assertNotEqual(model.check_top_output(streams, swapped), [])
        renumbered = list(records)
        renumbered[-1] ^= 1 << 40
        self.assertNotEqual(model.check_top_output(streams, renumbered), [])
        self.assertNotEqual(model.check_top_output(streams, records[:-1]), [])

    def test_broadcast_place_is_free(self):
        table = model.signature_table([(0, b"ABCD")])
        base = [Beat.config(model.OP_TABLE_WRITE, index=bucket, bitmap=bitmap, all_engines=True)
                for bucket, bitmap in enumerate(table)]
        bucket = model.bucket_of(b"ABCD")
        remove = Beat.config(model.OP_TABLE_WRITE, index=bucket, bitmap=0x7F, all_engines=True)
        streams = [[] for _ in range(model.ENGINES)]
        streams[0] = base + [remove]
        streams[1] = [one_beat(b"ABCD", 1)]

        # engine 1 may see its segment before or after the removal
        early = [model.top_record(1, model.candidate_record(1, 0, 3)),
                 model.top_record(1, model.response_record(1, 0, bucket))]
        late = [model.top_record(1, model.response_record(1, 0, bucket))]
        others = []
        for number in range(model.ENGINES):
            if number != 1:
                others += [model.top_record(number, model.response_record(1, 0, index))
                           for index in range(256)] + [model.top_record(number, model.response_record(1, 0, bucket))]
        loads = [model.top_record(1, model.response_record(1, 0, index)) for index in range(256)]
        self.assertEqual(model.check_top_output(streams, others + loads + early), [])
        self.assertEqual(model.check_top_output(streams, others + loads + late), [])
        wrong = loads + [model.top_record(1, model.response_record(1, 0, bucket)),
                         model.top_record(1, model.candidate_record(1, 0, 3))]
        self.assertNotEqual(model.check_top_output(streams, others + wrong), [])


class DirectedCasesTest(unittest.TestCase):
    def read_words(self, name):
        path = os.path.join(gen_cases.CASES, name)
        with open(path) as stream:
            return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]

    def test_files_match_generator(self):
        stim_text, expect_text = gen_cases.build(verbose=False).render()
        for name, text in ((gen_cases.STIM_NAME, stim_text), (gen_cases.EXPECT_NAME, expect_text)):
            with open(os.path.join(gen_cases.CASES, name)) as stream:
                self.assertEqual(stream.read(), text, "%s is stale, run model/gen_cases.py" % name)

    def test_replay(self):
        beats = []
        for word in self.read_words(gen_cases.STIM_NAME):
            self.assertEqual(word >> 152, 0)
            beats.append(Beat(word & ((1 << 128) - 1), word >> 128 & 0x1F, word >> 133 & 0xFF,
                              bool(word >> 141 & 1), bool(word >> 142 & 1), bool(word >> 143 & 1),
                              word >> 144 & 0xFF))
        expected = self.read_words(gen_cases.EXPECT_NAME)
        self.assertEqual(PfeEngine(8).run(beats), expected)


class WrongModelTest(unittest.TestCase):
    def test_wrong_rotation_fails(self):
        class WrongExamples(Examples, unittest.TestCase):
            engine_class = WrongRotationEngine

        suite = unittest.defaultTestLoader.loadTestsFromTestCase(WrongExamples)
        result = unittest.TestResult()
        suite.run(result)
        failed = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
        print("\n  wrong rotation model: %d of %d examples fail" % (len(failed), result.testsRun),
              file=sys.stderr)
        self.assertGreater(len(failed), result.testsRun // 2)


if __name__ == "__main__":
    unittest.main(verbosity=2)
