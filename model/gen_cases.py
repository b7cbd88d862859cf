#!/usr/bin/env python3
# Directed engine cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfe_model as model
from pfe_model import Beat

SEED = 7
GROUPS = 8
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
STIM_NAME = "engine_directed.stim.hex"
EXPECT_NAME = "engine_directed.expect.hex"


def candidates(records):
    found = []
    for record in records:
        fields = model.decode_record(record)
        if fields["kind"] == 0:
            found.append((fields["slot"], fields["group"], fields["offset"]))
    return found


def stim_word(beat):
    word = beat.data | (beat.count << 128) | (beat.slot << 133)
    word |= (int(beat.start) << 141) | (int(beat.end) << 142) | (int(beat.cfg) << 143)
    return word | (beat.idle << 144)


class CaseWriter:
    def __init__(self, verbose=True):
        self.verbose = verbose
        self.random = random.Random(SEED)
        self.engine = model.PfeEngine(GROUPS)
        self.cases = []
        self.tag = 0
        self.make_signatures()

    # signatures

    def make_signatures(self):
        """Two random signatures a group, length 4 + group, plus the trap signatures.

        The set is drawn again until every signature, sent alone as a new flow,
        flags its own group only.
        """
        while True:
            self.signatures = {}
            for group in range(GROUPS):
                self.signatures[group] = [self.filler(4 + group) for _ in range(2)]
            self.short = self.signatures[0][0]
            self.long = self.signatures[7][0]

            # Zero windows in front of the short signature's first bytes flag only if
            # the engine hashes windows that reach before the start of a flow.
            self.traps = [b"\x00\x00\x00" + self.short[:1], b"\x00\x00" + self.short[:2],
                          b"\x00" + self.short[:3]]
            pairs = [(group, signature) for group in range(GROUPS)
                     for signature in self.signatures[group]]
            pairs += [(0, trap) for trap in self.traps]
            self.table = model.signature_table(pairs)

            clean = True
            for group, signature in pairs[:2 * GROUPS]:
                trial = model.PfeEngine(GROUPS)
                trial.table = list(self.table)
                found = candidates(trial.run(model.segment_beats(signature, 0)))
                clean = clean and found == [(0, group, len(signature) - 1)]
            if clean:
                return

    def filler(self, length):
        return bytes(self.random.randrange(1, 256) for _ in range(length))

    def gap(self):
        return self.random.choice((0, 0, 0, 1, 2, 3, 5))

    def next_tag(self):
        self.tag = (self.tag + 1) % 16
        return self.tag

    # sending

    def begin(self, name):
        if self.verbose:
            print("case %d: %s" % (len(self.cases) + 1, name))
        self.cases.append((name, [], []))
        self.send(Beat.config(model.OP_CLEAR_ALL, tag=self.next_tag(), idle=self.gap()))

    def send(self, beat):
        records = self.engine.accept(beat)
        name, beats, expected = self.cases[-1]
        beats.append(beat)
        expected.extend(records)
        return records

    def send_all(self, beats):
        records = []
        for beat in beats:
            records += self.send(beat)
        return records

    def config(self, opcode, idle=None, **fields):
        idle = self.gap() if idle is None else idle
        return self.send(Beat.config(opcode, tag=self.next_tag(), idle=idle, **fields))

    def segment(self, payload, slot, widths=None, idle=None, junk=None, slots_after=None):
        """Build one segment. idle None picks a gap for every beat."""
        beats = model.segment_beats(payload, slot, widths)
        for number, beat in enumerate(beats):
            beat.idle = self.gap() if idle is None else idle
            if junk is not None:
                lanes = beat.valid_bytes() + junk
                beat.data = int.from_bytes(lanes[:16].ljust(16, b"\x00"), "little")
            if slots_after is not None and number > 0:
                beat.slot = slots_after
        return beats

    def exact(self, make, wanted):
        """Send the beats of make() once they flag exactly the wanted candidates.

        make draws fresh filler on each call, so a filler window that happens
        to hash onto a signature bucket is simply drawn again.
        """
        for _ in range(500):
            beats = make()
            trial = self.engine.copy()
            if candidates(trial.run(beats)) == wanted:
                return self.send_all(beats)
        raise RuntimeError("no filler gives exactly %r" % (wanted,))

    # cases

    def table_load(self):
        self.begin("table load")
        for bucket, bitmap in enumerate(self.table):
            self.config(model.OP_TABLE_WRITE, index=bucket, bitmap=bitmap)

    def table_read_back(self):
        self.begin("table read-back of both halves, every bank")
        patterns = [model.BITMAP_MASK, 0, 0xFFFFFFFF00000000, 0x0123456789ABCDEF]
        buckets = [0x00, 0x5A, 0xA5, 0xFF]
        for number, (bucket, pattern) in enumerate(zip(buckets, patterns)):
            self.config(model.OP_TABLE_WRITE, index=bucket, bitmap=pattern, idle=0)
            for bank in range(4 * number, 4 * number + 4):
                for half in (0, 1):
                    self.config(model.OP_TABLE_READ, index=bucket, bank=bank, half=half)

        # a bucket of the loaded table, then restore the patterns
        bucket = model.bucket_of(self.long[-4:])
        for bank, half in ((0, 1), (15, 0), (15, 1)):
            self.config(model.OP_TABLE_READ, index=bucket, bank=bank, half=half, idle=0)
        for bucket in buckets:
            self.config(model.OP_TABLE_WRITE, index=bucket, bitmap=self.table[bucket])
            self.config(model.OP_TABLE_READ, index=bucket, bank=bucket % 16, half=1, idle=0)

    def flow_start(self):
        self.begin("signature at the start of a flow, lengths 4 to 11")
        for group in range(GROUPS):
            signature = self.signatures[group][group % 2]
            slot = 0x30 + group
            length = len(signature)
            self.exact(lambda: self.segment(signature + self.filler(20 - length), slot),
                       [(slot, group, length - 1)])

    def last_valid_byte(self):
        self.begin("hit at the last valid byte of a partial beat, every st_count")
        for count in range(1, 17):
            group = count % GROUPS
            signature = self.signatures[group][1]
            slot = 0x40 + count
            self.exact(lambda: self.segment(self.filler(16 + count - len(signature)) + signature,
                                            slot, [16, count], junk=signature * 2),
                       [(slot, group, 15 + count)])

        # one-beat segments, as short as the signature allows
        for count in range(4, 16):
            group = min(GROUPS - 1, count - 4)
            signature = self.signatures[group][0]
            slot = 0x60 + count
            self.exact(lambda: self.segment(self.filler(count - len(signature)) + signature,
                                            slot, [count], junk=signature * 2),
                       [(slot, group, count - 1)])

    def short_first_segments(self):
        self.begin("first segments of 1, 2 and 3 bytes")
        for length in (1, 2, 3):
            slot = 0x70 + length
            idle = 0 if length != 2 else None
            self.exact(lambda: self.segment(self.short[:length], slot, idle=idle)
                       + self.segment(self.short[length:] + self.filler(8), slot, idle=idle),
                       [(slot, 0, 3)])

        # the long signature over three segments
        for length in (1, 2, 3):
            slot = 0x78 + length
            self.exact(lambda: self.segment(self.long[:length], slot, idle=0)
                       + self.segment(self.long[length:length + 4], slot, idle=0)
                       + self.segment(self.long[length + 4:] + self.filler(6), slot),
                       [(slot, 7, 10)])

        # single bytes
        slot = 0x7F
        self.exact(lambda: sum((self.segment(self.short[index:index + 1], slot, idle=0)
                                for index in range(3)), [])
                   + self.segment(self.short[3:] + self.filler(5), slot, idle=0),
                   [(slot, 0, 3)])

    def clear_back_to_back(self, opcode, base):
        name = "clear slot" if opcode == model.OP_CLEAR_SLOT else "clear all"
        self.begin("%s back to back with segments" % name)
        slot = base
        other = base + 1
        short = self.short
        second = self.signatures[1][0]

        def clear(target):
            self.config(opcode, index=target, idle=0)

        # a stale prefix of the short signature must not join the new flow
        self.exact(lambda: self.segment(self.filler(9) + short[:3], slot, idle=0), [])
        clear(slot)
        self.exact(lambda: self.segment(short[3:] + self.filler(4) + second, slot, idle=0),
                   [(slot, 1, 9)])

        # two-beat segment with its own hit, then the new flow continued through the bypass
        self.exact(lambda: self.segment(self.filler(20) + short + self.filler(2) + short[:2], slot,
                                        [16, 12], idle=0),
                   [(slot, 0, 33)])
        clear(slot)
        self.exact(lambda: self.segment(short[2:] + self.filler(3) + short[:3], slot, idle=0), [])
        self.exact(lambda: self.segment(short[3:] + self.filler(2), slot, idle=0), [(slot, 0, 8)])

        # a clear of another slot leaves this flow alone
        if opcode == model.OP_CLEAR_SLOT:
            self.exact(lambda: self.segment(self.filler(5) + short[:3], slot, idle=0), [])
            clear(other)
            self.exact(lambda: self.segment(short[3:], slot, idle=0), [(slot, 0, 19)])

        # two slots in flight, then a clear of one of them
        self.exact(lambda: self.segment(self.filler(4) + short[:3], slot, idle=0)
                   + self.segment(self.filler(6) + short[:3], other, idle=0), [])
        clear(slot)
        clear(slot)
        expected = [(other, 0, 9)] if opcode == model.OP_CLEAR_SLOT else []
        self.exact(lambda: self.segment(short[3:] + self.filler(2), slot, idle=0)
                   + self.segment(short[3:] + self.filler(2), other, idle=0), expected)

    def bypass(self):
        self.begin("signature across back-to-back segments of one slot")
        slot = 0x90
        short = self.short
        long = self.long
        self.exact(lambda: self.segment(self.filler(7) + short[:1], slot, idle=0)
                   + self.segment(short[1:2], slot, idle=0)
                   + self.segment(short[2:3], slot, idle=0)
                   + self.segment(short[3:] + self.filler(3), slot, idle=0),
                   [(slot, 0, 10)])
        self.exact(lambda: self.segment(self.filler(2), slot, idle=0)
                   + sum((self.segment(long[index:index + 3], slot, idle=0)
                          for index in range(0, 9, 3)), [])
                   + self.segment(long[9:] + self.filler(1), slot, idle=0),
                   [(slot, 7, 26)])

        # multi-beat segments with the signature across their boundary
        group = 4
        signature = self.signatures[group][1]
        self.exact(lambda: self.segment(self.filler(27) + signature[:5], slot, [16, 16], idle=0)
                   + self.segment(signature[5:] + self.filler(13), slot, [16], idle=0),
                   [(slot, group, 28 + 32 + 2)])

    def interleaved(self):
        self.begin("two slots interleaved by segments")
        first = 0xA0
        second = 0xA1
        short = self.short
        long = self.long
        medium = self.signatures[3][0]
        self.exact(lambda: self.segment(self.filler(3) + short[:2], first)
                   + self.segment(self.filler(5) + long[:5], second)
                   + self.segment(short[2:] + self.filler(6), first)
                   + self.segment(long[5:8], second)
                   + self.segment(self.filler(4) + medium[:4], first, idle=0)
                   + self.segment(long[8:] + medium[:1], second, idle=0)
                   + self.segment(medium[4:] + self.filler(1), first, idle=0)
                   + self.segment(medium[1:], second, idle=0),
                   [(first, 0, 6), (second, 7, 15), (first, 3, 23), (second, 3, 22)])

    def table_write_between(self):
        self.begin("table write between segments")
        first = 0xB0
        second = 0xB1

        # a fresh 4-byte signature that the loaded table does not flag
        while True:
            fresh = self.filler(4)
            bucket = model.bucket_of(fresh)
            if not self.table[bucket] & 0x80:
                break
        added = self.table[bucket] | 0x80

        self.exact(lambda: self.segment(self.filler(10) + fresh[:3], first, idle=0), [])
        self.config(model.OP_TABLE_WRITE, index=bucket, bitmap=added, idle=0)
        self.exact(lambda: self.segment(fresh[3:] + self.filler(2) + fresh, first, idle=0),
                   [(first, 0, 13), (first, 0, 19)])
        self.config(model.OP_TABLE_READ, index=bucket, bank=3, half=0, idle=0)
        self.exact(lambda: self.segment(self.filler(18) + fresh[:2], second, [16, 4]), [])
        self.config(model.OP_TABLE_WRITE, index=bucket, bitmap=self.table[bucket], idle=0)
        self.exact(lambda: self.segment(fresh[2:] + fresh, second, idle=0), [])
        self.config(model.OP_TABLE_READ, index=bucket, bank=12, half=0, idle=0)

    def every_opcode(self):
        self.begin("every opcode, reserved included")
        junk = (1 << 35) - 1
        slot = 0xC0
        self.config(model.OP_NOP, ignored=junk, all_engines=True, count=0, slot=slot)
        self.config(model.OP_STATUS, count=31, slot=0xFF)
        self.config(model.OP_RESERVED, ignored=junk, count=7, slot=slot)
        self.config(model.OP_CLEAR_SLOT, index=0xC4, ignored=junk)
        self.config(model.OP_CLEAR_ALL, index=0xC4, bank=7, half=1)
        self.config(model.OP_TABLE_READ, index=0x33, bank=9, half=1, ignored=junk, all_engines=True)
        self.config(model.OP_TABLE_WRITE, index=0x33, bitmap=self.table[0x33], bank=2, half=1,
                    ignored=junk)
        self.config(model.OP_STATUS, all_engines=True, ignored=junk)

        # a packet naming a cleared slot leaves the slot cleared
        short = self.short
        self.exact(lambda: self.segment(self.filler(6) + short[:3], slot, idle=0), [])
        self.config(model.OP_CLEAR_SLOT, index=slot, idle=0)
        self.config(model.OP_NOP, slot=slot, count=16, idle=0)
        self.exact(lambda: self.segment(short[3:] + self.filler(3), slot, idle=0), [])
        self.config(model.OP_RESERVED, slot=slot, idle=0)

    def gaps(self):
        self.begin("gaps between beats")
        slots = (0xD0, 0xD1)
        for round_number in range(4):
            slot = slots[round_number % 2]
            signature = self.signatures[(3 * round_number + 1) % GROUPS][round_number % 2]
            head = self.filler(5 + 7 * round_number)
            tail = self.filler(9 + 3 * round_number)
            payload = head + signature + tail
            widths = []
            remaining = len(payload)
            while remaining:
                width = min(remaining, self.random.randrange(3, 17))
                widths.append(width)
                remaining -= width
            beats = self.segment(payload, slot, widths, junk=self.filler(16), slots_after=0x5C)
            for beat in beats:
                beat.idle = self.random.randrange(1, 7)
            records = self.send_all(beats)
            if self.verbose:
                print("  round %d: %d beats, %d candidates" % (round_number, len(beats),
                                                              len(candidates(records))))

    def bist_after_traffic(self):
        self.begin("BIST directly after traffic")
        slot = 0xE0
        self.exact(lambda: self.segment(self.filler(5) + self.short + self.filler(3), slot, idle=0),
                   [(slot, 0, 8)])
        self.config(model.OP_BIST, idle=0)
        self.config(model.OP_STATUS, idle=0)
        self.config(model.OP_RESERVED)
        self.config(model.OP_NOP)

    # output

    def render(self):
        """Return the text of the stimulus file and of the expected-record file."""
        stim = ["// Engine directed cases, generated by model/gen_cases.py (seed %d, GROUPS %d)" % (SEED, GROUPS),
                "// idle[151:144] cfg[143] end[142] start[141] slot[140:133] count[132:128] data[127:0]",
                "// The BIST case expects macro models without faults."]
        expect = ["// Engine records expected from engine_directed.stim.hex, generated by model/gen_cases.py"]
        for number, (name, beats, records) in enumerate(self.cases, 1):
            label = "// case %d: %s (%d beats, %d records)" % (number, name, len(beats), len(records))
            stim.append(label)
            expect.append(label)
            stim += ["%040x" % stim_word(beat) for beat in beats]
            expect += ["%010x" % record for record in records]
        return "\n".join(stim) + "\n", "\n".join(expect) + "\n"


def build(verbose=True):
    writer = CaseWriter(verbose)
    writer.table_load()
    writer.table_read_back()
    writer.flow_start()
    writer.last_valid_byte()
    writer.short_first_segments()
    writer.clear_back_to_back(model.OP_CLEAR_SLOT, 0x20)
    writer.clear_back_to_back(model.OP_CLEAR_ALL, 0x28)
    writer.bypass()
    writer.interleaved()
    writer.table_write_between()
    writer.every_opcode()
    writer.gaps()
    writer.bist_after_traffic()
    return writer


def main():
    parser = argparse.ArgumentParser(description="Write the directed engine cases.")
    parser.add_argument("--output", default=CASES)
    arguments = parser.parse_args()
    writer = build()

    # write both files
    os.makedirs(arguments.output, exist_ok=True)
    stim_text, expect_text = writer.render()
    paths = (os.path.join(arguments.output, STIM_NAME), os.path.join(arguments.output, EXPECT_NAME))
    for path, text in zip(paths, (stim_text, expect_text)):
        with open(path, "w") as output:
            output.write(text)
    beats = sum(len(case[1]) for case in writer.cases)
    records = sum(len(case[2]) for case in writer.cases)
    print("wrote %s and %s: %d cases, %d beats, %d records" % (paths + (len(writer.cases), beats, records)))


if __name__ == "__main__":
    main()
