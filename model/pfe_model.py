# Emmonsite-PFE reference model

import collections

SLOTS = 256
BUCKETS = 256
BANKS = 16
MACROS = 17
ENGINES = 8
BEAT_BYTES = 16
OFFSET_MODULUS = 1 << 28
BITMAP_MASK = (1 << 64) - 1

OP_NOP = 0
OP_TABLE_WRITE = 1
OP_TABLE_READ = 2
OP_CLEAR_SLOT = 3
OP_CLEAR_ALL = 4
OP_BIST = 5
OP_STATUS = 6
OP_RESERVED = 7


class ProtocolError(Exception):
    pass


class UndefinedOutcome(Exception):
    pass


def rotl8(value, amount):
    value &= 0xFF
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def bucket_of(window):
    oldest, second, third, newest = window
    return oldest ^ rotl8(second, 1) ^ rotl8(third, 2) ^ rotl8(newest, 3)


def signature_table(signatures):
    """Build the 256 bucket bitmaps for (group, signature bytes) pairs."""
    table = [0] * BUCKETS
    for group, signature in signatures:
        length = len(signature)
        if not 4 <= length <= 11:
            raise ValueError("signature length %d outside 4 to 11" % length)
        if not 0 <= group < 8:
            raise ValueError("group %d outside 0 to 7" % group)
        windows = length - 3
        first_position = 8 - windows

        # set the positions below the first window everywhere
        background = ((1 << first_position) - 1) << (8 * group)
        for bucket in range(BUCKETS):
            table[bucket] |= background

        # set one position per window
        for window in range(windows):
            bucket = bucket_of(signature[window:window + 4])
            table[bucket] |= 1 << (8 * group + first_position + window)
    return table


def candidate_record(slot, group, offset):
    return ((slot & 0xFF) << 31) | ((group & 0x7) << 28) | (offset % OFFSET_MODULUS)


def response_record(opcode, tag, result):
    return (1 << 39) | ((opcode & 0x7) << 36) | ((tag & 0xF) << 32) | (result & 0xFFFFFFFF)


def decode_record(record):
    if record >> 39 & 1:
        return {"kind": 1, "opcode": record >> 36 & 0x7, "tag": record >> 32 & 0xF,
                "result": record & 0xFFFFFFFF}
    return {"kind": 0, "slot": record >> 31 & 0xFF, "group": record >> 28 & 0x7,
            "offset": record & (OFFSET_MODULUS - 1)}


def config_data(opcode, tag=0, index=0, bank=0, half=0, bitmap=0, all_engines=False, ignored=0):
    """Packet payload. ignored lands in the fields that the engine must not read."""
    data = (opcode & 0x7) | ((tag & 0xF) << 8) | ((index & 0xFF) << 16)
    data |= ((bank & 0xF) << 24) | ((half & 1) << 28) | ((bitmap & BITMAP_MASK) << 64)
    if all_engines:
        data |= 1 << 7
    ignored_fields = (0xF << 3) | (0xF << 12) | (((1 << 35) - 1) << 29)
    return data | (ignored & ignored_fields)


class Beat:
    __slots__ = ("data", "count", "slot", "start", "end", "cfg", "idle")

    def __init__(self, data=0, count=16, slot=0, start=True, end=True, cfg=False, idle=0):
        self.data = data
        self.count = count
        self.slot = slot
        self.start = start
        self.end = end
        self.cfg = cfg
        self.idle = idle

    @classmethod
    def payload(cls, payload, slot=0, start=True, end=True, junk=b"", idle=0):
        """A payload beat. junk fills the lanes past the valid bytes."""
        if not 1 <= len(payload) <= BEAT_BYTES:
            raise ValueError("beat of %d bytes" % len(payload))
        lanes = (bytes(payload) + bytes(junk))[:BEAT_BYTES]
        return cls(int.from_bytes(lanes, "little"), len(payload), slot, start, end, False, idle)

    @classmethod
    def config(cls, opcode, tag=0, index=0, bank=0, half=0, bitmap=0, all_engines=False,
               ignored=0, count=16, slot=0, idle=0):
        data = config_data(opcode, tag, index, bank, half, bitmap, all_engines, ignored)
        return cls(data, count, slot, True, True, True, idle)

    def valid_bytes(self):
        return self.data.to_bytes(BEAT_BYTES, "little")[:self.count]

    def is_broadcast(self):
        return self.cfg and bool(self.data >> 7 & 1)

    def __repr__(self):
        kind = "cfg" if self.cfg else "data"
        return "Beat(%s slot=%d count=%d start=%d end=%d data=%032x)" % (
            kind, self.slot, self.count, self.start, self.end, self.data)


def segment_beats(payload, slot, widths=None, idle=0):
    """Split one segment's bytes into beats of the given widths (16 by default)."""
    if widths is None:
        widths = [BEAT_BYTES] * ((len(payload) + BEAT_BYTES - 1) // BEAT_BYTES)
        widths[-1] = len(payload) - BEAT_BYTES * (len(widths) - 1)
    if sum(widths) != len(payload):
        raise ValueError("widths do not add up to the segment length")
    beats = []
    position = 0
    for number, width in enumerate(widths):
        part = payload[position:position + width]
        beats.append(Beat.payload(part, slot, number == 0, number == len(widths) - 1, idle=idle))
        position += width
    return beats


class Context:
    __slots__ = ("vector", "carried", "offset")

    def __init__(self, vector, carried=b"", offset=0):
        self.vector = vector
        self.carried = carried
        self.offset = offset

    def copy(self):
        return Context(self.vector, self.carried, self.offset)

    @property
    def carried_count(self):
        return len(self.carried)


class PfeEngine:
    def __init__(self, groups=8, bist_fault_mask=0):
        if not 6 <= groups <= 8:
            raise ValueError("GROUPS must be 6 to 8")
        self.groups = groups
        self.bist_fault_mask = bist_fault_mask & ((1 << MACROS) - 1)
        self.table = [None] * BUCKETS
        self.reset()

    def reset(self):
        self.contexts = {}
        self.segment_slot = None
        self.bist_done = False
        self.bist_mask = 0

    def copy(self):
        twin = PfeEngine.__new__(type(self))
        twin.__dict__.update(self.__dict__)
        twin.table = list(self.table)
        twin.contexts = {slot: context.copy() for slot, context in self.contexts.items()}
        return twin

    def fingerprint(self, slots=None):
        """Hash of the state, counting only the contexts of the given slots."""
        contexts = tuple(sorted((slot, context.vector, context.carried, context.offset)
                                for slot, context in self.contexts.items()
                                if slots is None or slot in slots))
        return hash((tuple(self.table), contexts, self.segment_slot, self.bist_done, self.bist_mask))

    @property
    def all_ones(self):
        return (1 << (8 * self.groups)) - 1

    def bucket(self, window):
        return bucket_of(window)

    def context(self, slot):
        return self.contexts.get(slot)

    def set_offset(self, slot, offset):
        """Move a valid slot's next-byte offset, to reach the wrap without 2^28 bytes."""
        if slot not in self.contexts:
            raise ValueError("slot %d is cleared" % slot)
        self.contexts[slot].offset = offset % OFFSET_MODULUS

    def in_segment(self):
        return self.segment_slot is not None

    def run(self, beats):
        records = []
        for beat in beats:
            records.extend(self.accept(beat))
        return records

    def accept(self, beat):
        """Take one transferred beat and return the records it produces, in order."""
        if beat.cfg:
            if not (beat.start and beat.end):
                raise ProtocolError("st_cfg on a beat without st_start and st_end")
            if self.in_segment():
                raise ProtocolError("configuration packet inside a segment")
            return [self.configure(beat.data)]

        if beat.start:
            if self.in_segment():
                raise ProtocolError("segment started before the previous one ended")
            if beat.slot not in self.contexts:
                self.contexts[beat.slot] = Context(self.all_ones)
            self.segment_slot = beat.slot
        elif not self.in_segment():
            raise ProtocolError("beat without st_start outside a segment")
        if not 1 <= beat.count <= BEAT_BYTES:
            raise ProtocolError("st_count %d on a payload beat" % beat.count)

        records = self.match(self.segment_slot, beat.valid_bytes())
        if beat.end:
            self.segment_slot = None
        return records

    def match(self, slot, payload):
        context = self.contexts[slot]
        vector = context.vector
        history = bytearray(context.carried)
        records = []
        for lane, byte in enumerate(payload):
            history.append(byte)

            # skip windows that reach before the flow
            if len(history) < 4:
                continue
            bucket = self.bucket(history[-4:])
            bitmap = self.table[bucket]
            if bitmap is None:
                raise UndefinedOutcome("payload hashed to bucket %d, which holds no table" % bucket)

            # shift-AND, one group at a time
            updated = 0
            for group in range(self.groups):
                part = (vector >> (8 * group)) & 0xFF
                part = ((part << 1) | 1) & (bitmap >> (8 * group)) & 0xFF
                updated |= part << (8 * group)
                if part & 0x80:
                    offset = (context.offset + lane) % OFFSET_MODULUS
                    records.append(candidate_record(slot, group, offset))
            vector = updated
            del history[:-3]

        context.vector = vector
        context.carried = bytes(history[-3:])
        context.offset = (context.offset + len(payload)) % OFFSET_MODULUS
        return records

    def configure(self, data):
        opcode = data & 0x7
        tag = (data >> 8) & 0xF
        index = (data >> 16) & 0xFF
        bank = (data >> 24) & 0xF
        half = (data >> 28) & 1
        bitmap = (data >> 64) & BITMAP_MASK

        if opcode == OP_NOP:
            result = 0
        elif opcode == OP_TABLE_WRITE:
            self.table[index] = bitmap
            result = index
        elif opcode == OP_TABLE_READ:
            stored = self.table[index]
            if stored is None:
                raise UndefinedOutcome("table read of bucket %d of bank %d, which holds no table"
                                       % (index, bank))
            result = (stored >> (32 * half)) & 0xFFFFFFFF
        elif opcode == OP_CLEAR_SLOT:
            self.contexts.pop(index, None)
            result = index
        elif opcode == OP_CLEAR_ALL:
            self.contexts.clear()
            result = 0
        elif opcode == OP_BIST:
            result = self.bist()
        elif opcode == OP_STATUS:
            result = self.groups | (int(self.bist_done) << 4) | (self.bist_mask << 5)
        else:
            result = 0xFFFFFFFF
        return response_record(opcode, tag, result)

    def bist(self):
        # March C- overwrites every word, so the tables are gone afterwards
        mask = self.bist_fault_mask
        self.table = [None] * BUCKETS
        self.contexts.clear()
        self.bist_done = True
        self.bist_mask = mask
        return (1 << 31 if mask else 0) | mask


def top_record(engine, record):
    return ((engine & 0x7) << 40) | record


class PfeTop:
    """Eight engines with one legal placement of broadcast packets.

    A broadcast reaches its own engine in stream order and every other engine
    at that engine's next segment boundary in the order beats are offered here.
    The hardware may place it at any boundary, so compare outputs with
    check_top_output rather than with this order.
    """

    def __init__(self, groups=8, bist_fault_masks=None, engine_class=PfeEngine):
        masks = bist_fault_masks or [0] * ENGINES
        self.engines = [engine_class(groups, masks[number]) for number in range(ENGINES)]
        self.waiting = [collections.deque() for _ in range(ENGINES)]

    def reset(self):
        for engine in self.engines:
            engine.reset()
        for queue in self.waiting:
            queue.clear()

    def accept(self, port, beat):
        records = []
        engine = self.engines[port]
        if beat.start and not engine.in_segment():
            records += self.drain(port)
        records += [top_record(port, record) for record in engine.accept(beat)]

        # hand the broadcast to the other engines
        if beat.is_broadcast():
            for number in range(ENGINES):
                if number != port:
                    self.waiting[number].append(beat)
                    if not self.engines[number].in_segment():
                        records += self.drain(number)

        if beat.end:
            records += self.drain(port)
        return records

    def drain(self, number):
        records = []
        while self.waiting[number]:
            beat = self.waiting[number].popleft()
            records += [top_record(number, record) for record in self.engines[number].accept(beat)]
        return records


def split_units(beats):
    """Group one port's beats into segments and packets."""
    units = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.end:
            units.append(current)
            current = []
    if current:
        units.append(current)
    return units


def check_engine_order(engine_model, own_beats, broadcasts, observed, node_limit=200000):
    """Search for a placement of foreign broadcasts that explains one engine's records.

    own_beats are the beats of the engine's own port. broadcasts holds, for each
    other port, its broadcast packets in order. Each may be taken at any segment
    boundary, keeping the order of its own port. Returns None on success or a
    message naming the first record that no placement explains.
    """
    units = split_units(own_beats)
    sources = [list(queue) for queue in broadcasts if queue]
    deepest = 0
    nodes = 0

    def step(engine, beats, record_index):
        trial = engine.copy()
        try:
            produced = trial.run(beats)
        except UndefinedOutcome:
            return None
        if observed[record_index:record_index + len(produced)] != produced:
            return None
        return trial, record_index + len(produced)

    # Slots that own segments still use, from each unit on
    live = [frozenset()] * (len(units) + 1)
    for index in range(len(units) - 1, -1, -1):
        first = units[index][0]
        used = {first.slot} if first.start and not first.cfg else set()
        live[index] = live[index + 1] | used

    # Orders that reach the same state at the same point are searched once. A
    # context that no later segment reads does not count towards the state.
    visited = set()
    stack = [(engine_model.copy(), 0, tuple(0 for _ in sources), 0)]
    while stack:
        engine, unit_index, positions, record_index = stack.pop()
        key = (unit_index, positions, record_index, engine.fingerprint(live[unit_index]))
        if key in visited:
            continue
        visited.add(key)
        nodes += 1
        if nodes > node_limit:
            return "placement search stopped after %d nodes" % node_limit
        deepest = max(deepest, record_index)
        pending = [source for source in range(len(sources))
                   if positions[source] < len(sources[source])]
        if unit_index == len(units) and not pending:
            if record_index == len(observed):
                return None
            continue

        # A broadcast answers first, so it fits only where its response is next.
        # Children are pushed in reverse, so a waiting broadcast is tried first.
        children = []
        upcoming = observed[record_index] if record_index < len(observed) else None
        for source in pending:
            packet = sources[source][positions[source]]
            answer = response_record(packet.data & 0x7, packet.data >> 8 & 0xF, 0)
            if upcoming is None or upcoming >> 32 != answer >> 32:
                continue
            child = step(engine, [packet], record_index)
            if child:
                advanced = positions[:source] + (positions[source] + 1,) + positions[source + 1:]
                children.append((child[0], unit_index, advanced, child[1]))
        if unit_index < len(units):
            child = step(engine, units[unit_index], record_index)
            if child:
                children.append((child[0], unit_index + 1, positions, child[1]))
        stack.extend(reversed(children))

    if deepest < len(observed):
        return "record %d (%010x) is not explained" % (deepest, observed[deepest])
    return "records missing after record %d" % deepest


def check_top_output(port_beats, observed, groups=8, bist_fault_masks=None, engine_class=PfeEngine):
    """Check the merged cd_data records of the top against the eight port streams.

    Order between engines and the place of each broadcast in the other engines'
    streams are free. Order within one engine is not. Returns a list of error
    messages, empty on a pass.
    """
    masks = bist_fault_masks or [0] * ENGINES
    errors = []
    per_engine = [[] for _ in range(ENGINES)]
    for index, record in enumerate(observed):
        if record >> 43:
            errors.append("record %d has bits above 42 set" % index)
        per_engine[record >> 40 & 0x7].append(record & ((1 << 40) - 1))

    broadcasts = [[beat for beat in beats if beat.is_broadcast()] for beats in port_beats]
    for number in range(ENGINES):
        foreign = [broadcasts[port] for port in range(ENGINES) if port != number]
        engine = engine_class(groups, masks[number])
        message = check_engine_order(engine, port_beats[number], foreign, per_engine[number])
        if message:
            errors.append("engine %d: %s" % (number, message))
    return errors
