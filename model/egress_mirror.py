from dataclasses import dataclass, field
from typing import NamedTuple, Optional

CORE_PERIOD_PS = 960
TM_PERIOD_PS = 909
STAGES = 9
QUEUE_DEPTH = 128
POINTER_MASK = 0xFF
LFSR_SEED = 0xACE1
WORD_MASK = 0xFFFFFFFF

SESSION, PROFILE, TEMPLATE, STATE, STATUS = range(5)
TABLE_ENTRIES = (1024, 64, 256, 1024, 1024)
TABLE_MASKS = ((1 << 64) - 1, (1 << 256) - 1, (1 << 512) - 1, (1 << 64) - 1, WORD_MASK)
TABLE_NAMES = ("session", "profile", "template", "state", "status")


class StimulusError(ValueError):
    pass


class Encapsulation(NamedTuple):
    length: int
    ip_start: int
    total_length: Optional[int]
    checksum: Optional[int]
    udp_length: Optional[int]
    sequence: Optional[int]


PLAIN = Encapsulation(14, 14, None, None, None, None)

ENCAPSULATIONS = (
    PLAIN,
    Encapsulation(18, 18, None, None, None, None),
    Encapsulation(50, 14, 16, 24, None, 38),
    Encapsulation(54, 18, 20, 28, None, 42),
    Encapsulation(50, 14, 16, 24, 38, None),
    Encapsulation(54, 18, 20, 28, 42, None),
    PLAIN,
    PLAIN,
)


def lfsr_step(value):
    feedback = (value ^ (value >> 2) ^ (value >> 3) ^ (value >> 5)) & 1
    return (feedback << 15) | (value >> 1)


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def checksum_update(checksum, old_word, new_word):
    total = ones_add(ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF), new_word)
    return ~total & 0xFFFF


# three-valued logic, None is unknown

def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def logic_or(*values):
    if 1 in values:
        return 1
    if None in values:
        return None
    return 0


def logic_not(a):
    return None if a is None else 1 - a


class Slot:
    __slots__ = (
        "vector", "meta", "config", "write", "table", "index", "session_id", "request",
        "session", "admitted", "mirrored", "sequence", "profile", "template",
        "state_write", "reply", "copy_header", "copy_start",
    )

    def __init__(self, vector, meta):
        self.vector = vector
        self.meta = meta
        self.config = (meta >> 11) & 1
        self.write = (meta >> 12) & 1
        self.table = (meta >> 13) & 7
        self.index = (meta >> 16) & 0x3FF
        self.session_id = meta & 0x3FF
        self.request = (meta >> 10) & 1
        self.session = None
        self.admitted = False
        self.mirrored = False
        self.sequence = None
        self.profile = None
        self.template = None
        self.state_write = None
        self.reply = None
        self.copy_header = None
        self.copy_start = None


def undefined_core():
    return dict(orig_valid=None, orig_vector=None, orig_meta=None,
                copy_valid=None, copy_header=None, copy_start=None)


def undefined_tm():
    return dict(desc_valid=None, desc_orig=None, desc_copy=None, desc_copy_valid=None)


class CoreDomain:
    def __init__(self, snapshot_bytes, stats):
        self.snapshot_bytes = snapshot_bytes
        self.stats = stats
        self.reset_sync = [None, None]
        self.started = False
        self.stages = [None] * STAGES
        self.lfsr = None
        self.drop_counter = None
        self.tables = [{} for _ in range(4)]

        # the write pointer clears only on a core reset edge that sees the
        # flush request, and the read side follows it then. before that only
        # the difference of the two pointers reaches a port, so zero is taken.
        self.wr_ptr = 0
        self.wr_gray = 0
        self.rd_sync = [None, None]
        self.request_sync = [None, None]
        self.acknowledge = None
        self.queue = [None] * QUEUE_DEPTH

    def in_flight(self):
        return sum(1 for slot in self.stages[2:8] if slot is not None and slot.admitted)

    def edge(self, port, tm):
        reset = None if self.reset_sync[1] is None else int(self.reset_sync[1] == 0)
        in_flight = self.in_flight() if self.started else None
        acknowledge = logic_and(self.request_sync[1], None if in_flight is None else int(in_flight == 0))

        write = 0
        if reset == 1:
            self.started = True
            self.stages = [None] * STAGES
            self.lfsr = LFSR_SEED
            self.drop_counter = 0
        elif self.started:
            write = self.advance(port, in_flight)

        # queue write side
        self.wr_ptr = (self.wr_ptr + write) & POINTER_MASK
        if reset == 1 and self.request_sync[1] == 1:
            self.wr_ptr = 0
        self.wr_gray = gray(self.wr_ptr)
        self.rd_sync = [tm.rd_gray, self.rd_sync[0]]
        self.request_sync = [tm.flush_request, self.request_sync[0]]
        self.acknowledge = acknowledge
        self.reset_sync = [port["rst_n"], self.reset_sync[0]]

        return self.outputs()

    def advance(self, port, in_flight):
        stages = self.stages
        write = self.leave_s7(stages[7])
        self.leave_s4(stages[4])
        self.leave_s2(stages[2], stages[3])
        self.leave_s3(stages[3])
        self.leave_s1(stages[1], in_flight)
        self.leave_s0(stages[0])
        self.stages = [self.sample(port)] + stages[:STAGES - 1]
        return write

    def sample(self, port):
        if not port["valid"]:
            return None
        vector = port["vector"]
        meta = port["meta"]
        if not 0 <= vector < 1 << 512 or not 0 <= meta < 1 << 128:
            raise StimulusError("in_vector or in_meta out of range")
        slot = Slot(vector, meta)
        if slot.config:
            if meta >> 126:
                raise StimulusError("configuration packet with in_meta[127:126] set")
            if slot.write:
                slot.reply = vector
            elif slot.table > STATUS:
                slot.reply = 0
        return slot

    def access(self, slot, table):
        index = slot.index & (TABLE_ENTRIES[table] - 1)
        if slot.write:
            self.tables[table][index] = slot.vector & TABLE_MASKS[table]
        else:
            slot.reply = self.tables[table].get(index)

    def entry(self, table, index, slot):
        value = self.tables[table].get(index)
        if value is None:
            raise StimulusError(f"data vector (in_meta 0x{slot.meta:032x}) uses "
                                f"{TABLE_NAMES[table]} entry {index}, never written")
        return value

    # the model updates state as a slot leaves S2 and writes the table as it
    # leaves S3, so the slot in S3 holds the only word not yet written. taking
    # it first gives the same words as the two-deep bypass.
    def state_word(self, index, ahead):
        if ahead is not None and ahead.state_write is not None and ahead.state_write[0] == index:
            return ahead.state_write[1]
        return self.tables[STATE].get(index)

    # stage work, each at the edge that moves the slot on

    def leave_s0(self, slot):
        if slot is None:
            return
        if slot.config:
            if slot.table == SESSION:
                self.access(slot, SESSION)
        elif slot.request:
            slot.session = self.tables[SESSION].get(slot.session_id)

    def leave_s1(self, slot, in_flight):
        if slot is None or slot.config:
            return
        if self.rd_sync[1] is None:
            room = None
        else:
            used = (self.wr_ptr - binary(self.rd_sync[1])) & POINTER_MASK
            room = int(QUEUE_DEPTH - used - in_flight > 0)
        admitted = logic_and(room, logic_not(self.request_sync[1]))
        if admitted is None:
            raise StimulusError("admission depends on flush handshake state that is still unknown "
                                "from power-up; hold the power-up reset longer")
        slot.admitted = bool(admitted)

        if slot.request:
            if slot.admitted:
                if slot.session is None:
                    self.entry(SESSION, slot.session_id, slot)
                threshold = (slot.session >> 44) & 0xFFFF
                slot.mirrored = bool(slot.session & 1) and self.lfsr <= threshold
            self.lfsr = lfsr_step(self.lfsr)

    def leave_s2(self, slot, ahead):
        if slot is None:
            return
        if slot.config:
            if slot.table == PROFILE:
                self.access(slot, PROFILE)
            elif slot.table == STATE:
                if slot.write:
                    slot.state_write = (slot.index, slot.vector & TABLE_MASKS[STATE])
                else:
                    slot.reply = self.state_word(slot.index, ahead)
            return
        if not slot.mirrored:
            return

        slot.profile = self.entry(PROFILE, (slot.session >> 12) & 0x3F, slot)
        word = self.state_word(slot.session_id, ahead)
        if word is None:
            self.entry(STATE, slot.session_id, slot)
        sequence = word & WORD_MASK
        copies = word >> 32
        slot.sequence = sequence
        slot.state_write = (slot.session_id, ((copies + 1) & WORD_MASK) << 32 | (sequence + 1) & WORD_MASK)

    def leave_s3(self, slot):
        if slot is not None and slot.state_write is not None:
            index, word = slot.state_write
            self.tables[STATE][index] = word

    def leave_s4(self, slot):
        if slot is None:
            return
        if slot.config:
            if slot.table == TEMPLATE:
                self.access(slot, TEMPLATE)
        elif slot.mirrored:
            slot.template = self.entry(TEMPLATE, (slot.session >> 1) & 0xFF, slot)

    def leave_s7(self, slot):
        if slot is None:
            return 0
        if slot.config:
            if slot.table == STATUS:
                self.status_access(slot)
            return 0

        if not slot.admitted:
            self.drop_counter = min(self.drop_counter + 1, WORD_MASK)
            self.stats["drops"] += 1
            return 0

        copy = 0
        if slot.mirrored:
            copy = self.assemble(slot)
            self.stats["copies"] += 1
        self.queue[self.wr_ptr % QUEUE_DEPTH] = (slot.meta & ((1 << 64) - 1), copy, int(slot.mirrored))
        self.stats["pairs_written"] += 1
        return 1

    def status_access(self, slot):
        if slot.write:
            if slot.index == 0:
                self.drop_counter = slot.vector & WORD_MASK
        elif slot.index == 0:
            slot.reply = self.drop_counter
        elif slot.index == 1:
            slot.reply = self.snapshot_bytes
        else:
            slot.reply = 0

    def assemble(self, slot):
        snapshot_bytes = self.snapshot_bytes
        field_bytes = 96 - snapshot_bytes
        session = slot.session
        kind = ENCAPSULATIONS[(session >> 9) & 7]

        length = (slot.meta >> 12) & 0x3FFF
        truncation = (session >> 18) & 0x3FFF
        append = truncation if 0 < truncation < length else length

        # snapshot
        used = min(slot.profile >> 250, snapshot_bytes)
        vector = slot.vector.to_bytes(64, "big")
        snapshot = bytes(vector[(slot.profile >> 6 * k) & 0x3F] for k in range(used))
        snapshot += bytes(snapshot_bytes - used)

        # template rewrite
        template = bytearray(slot.template.to_bytes(64, "big"))
        base = 64 - kind.length
        if kind.total_length is not None:
            total = kind.length - kind.ip_start + used + append
            at = base + kind.total_length
            stored_total = int.from_bytes(template[at:at + 2], "big")
            template[at:at + 2] = total.to_bytes(2, "big")
            at = base + kind.checksum
            stored_checksum = int.from_bytes(template[at:at + 2], "big")
            template[at:at + 2] = checksum_update(stored_checksum, stored_total, total).to_bytes(2, "big")
            if kind.udp_length is not None:
                at = base + kind.udp_length
                template[at:at + 2] = (total - 20).to_bytes(2, "big")
            if kind.sequence is not None:
                at = base + kind.sequence
                template[at:at + 4] = slot.sequence.to_bytes(4, "big")

        if field_bytes > 64:
            template_field = bytes(field_bytes - 64) + template
        else:
            template_field = bytes(template[64 - field_bytes:])
        slot.copy_header = int.from_bytes(template_field + snapshot, "big")
        slot.copy_start = field_bytes - kind.length

        destination = (session >> 32) & 0xFFF
        header_bytes = kind.length + used
        return destination | header_bytes << 12 | append << 19 | slot.session_id << 33 | 1 << 43

    def outputs(self):
        if not self.started:
            return undefined_core()
        ports = dict(orig_valid=0, orig_vector=None, orig_meta=None,
                     copy_valid=0, copy_header=None, copy_start=None)
        slot = self.stages[STAGES - 1]
        if slot is None:
            return ports
        ports["orig_valid"] = 1
        if slot.config:
            meta = slot.meta | 1 << 127
            if slot.table > STATUS:
                meta |= 1 << 126
            ports["orig_vector"] = slot.reply
            ports["orig_meta"] = meta
            self.stats["replies"] += 1
            return ports
        ports["orig_vector"] = slot.vector
        ports["orig_meta"] = slot.meta
        self.stats["originals"] += 1
        if slot.mirrored:
            ports["copy_valid"] = 1
            ports["copy_header"] = slot.copy_header
            ports["copy_start"] = slot.copy_start
        return ports


class TmDomain:
    def __init__(self, stats):
        self.stats = stats
        self.reset_sync = [None, None]
        self.started = False
        self.wr_sync = [None, None]
        self.ack_sync = [None, None]
        self.flush_request = None

        # read datapath, valid only while known
        self.known = False
        self.issue_ptr = None
        self.rd_ptr = None
        self.rd_gray = None
        self.held = 0
        self.held_pair = None
        self.output = ()

    def edge(self, port, core):
        tm_reset = None if self.reset_sync[1] is None else int(self.reset_sync[1] == 0)
        if tm_reset == 1:
            self.started = True

        if self.started:
            acknowledge = self.ack_sync[1]
            flushing = logic_or(tm_reset, self.flush_request, acknowledge)
            wr_seen = binary(self.wr_sync[1])
            flushed = (wr_seen, wr_seen, 0, None, ())

            # a pair shown when the flush starts is discarded, but it still
            # counts as delivered because desc_valid and desc_ready were both high.
            if self.known and self.output and port["ready"]:
                self.stats["pairs_delivered"] += 1

            # an unknown flush state keeps the datapath known only when both
            # outcomes agree, as after a finished flush with nothing written.
            if flushing == 1:
                self.load(flushed)
            elif self.known:
                advanced, pop = self.advance(port["ready"], wr_seen, core.queue)
                if flushing == 0:
                    self.load(advanced)
                elif advanced == flushed and not pop:
                    self.load(flushed)
                else:
                    self.known = False
                    self.rd_gray = None

            self.flush_request = logic_or(tm_reset, logic_and(self.flush_request, logic_not(acknowledge)))

        self.wr_sync = [core.wr_gray, self.wr_sync[0]]
        self.ack_sync = [core.acknowledge, self.ack_sync[0]]
        self.reset_sync = [port["rst_n"], self.reset_sync[0]]

        return self.outputs()

    def advance(self, ready, wr_seen, queue):
        count = len(self.output)
        pop = int(count > 0 and bool(ready))
        accept = int(self.held and count < 2)
        issue = int(self.issue_ptr != wr_seen and (not self.held or accept))

        output = self.output[pop:] + ((self.held_pair,) if accept else ())
        held = int(issue or (self.held and not accept))
        if issue:
            held_pair = queue[self.issue_ptr % QUEUE_DEPTH]
        else:
            held_pair = self.held_pair if held else None
        issue_ptr = (self.issue_ptr + issue) & POINTER_MASK
        rd_ptr = (self.rd_ptr + accept) & POINTER_MASK
        return (issue_ptr, rd_ptr, held, held_pair, output), pop

    def load(self, state):
        self.issue_ptr, self.rd_ptr, self.held, self.held_pair, self.output = state
        self.rd_gray = gray(self.rd_ptr)
        self.known = True

    def outputs(self):
        if not self.known:
            return undefined_tm()
        if not self.output:
            return dict(desc_valid=0, desc_orig=None, desc_copy=None, desc_copy_valid=None)
        head = self.output[0]
        if head is None:
            return dict(desc_valid=1, desc_orig=None, desc_copy=None, desc_copy_valid=None)
        original, copy, copy_valid = head
        return dict(desc_valid=1, desc_orig=original, desc_copy=copy, desc_copy_valid=copy_valid)


@dataclass
class Result:
    core: list = field(default_factory=list)
    tm: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)


def simulate(core_inputs, tm_inputs, snapshot_bytes=32, core_offset_ps=500, tm_offset_ps=737,
             core_period_ps=CORE_PERIOD_PS, tm_period_ps=TM_PERIOD_PS, trace=None):
    if not 24 <= snapshot_bytes <= 40:
        raise ValueError("snapshot_bytes must be 24 to 40")

    stats = dict(copies=0, pairs_delivered=0, drops=0, pairs_written=0, originals=0, replies=0)
    core = CoreDomain(snapshot_bytes, stats)
    tm = TmDomain(stats)
    result = Result(stats=stats)

    core_edges = len(core_inputs)
    tm_edges = len(tm_inputs)
    i = j = 0
    while i < core_edges or j < tm_edges:
        core_time = core_offset_ps + i * core_period_ps if i < core_edges else None
        tm_time = tm_offset_ps + j * tm_period_ps if j < tm_edges else None
        if core_time is not None and core_time == tm_time:
            raise ValueError(f"core edge {i} and tm edge {j} coincide at {core_time} ps")
        if tm_time is None or (core_time is not None and core_time < tm_time):
            before = core_state(core) if trace is not None else None
            result.core.append(core.edge(core_inputs[i], tm))
            if trace is not None:
                trace.append(core_step(i, core_time, before, core))
            i += 1
        else:
            before = tm_state(tm) if trace is not None else None
            result.tm.append(tm.edge(tm_inputs[j], core))
            if trace is not None:
                trace.append(tm_step(j, tm_time, before, tm))
            j += 1
    return result


# handshake and pointer registers at each edge, for checks that need more than the ports

def core_state(core):
    reset = None if core.reset_sync[1] is None else int(core.reset_sync[1] == 0)
    return dict(reset=reset, request=core.request_sync[1], acknowledge=core.acknowledge, wr_ptr=core.wr_ptr)


def core_step(edge, time, before, core):
    step = dict(domain="core", edge=edge, time=time, **before)
    step["next_wr_ptr"] = core.wr_ptr
    step["written"] = None
    if core.wr_ptr != before["wr_ptr"] and not (before["reset"] == 1 and before["request"] == 1):
        step["written"] = core.queue[before["wr_ptr"] % QUEUE_DEPTH][0]
    slot = core.stages[2] if before["reset"] == 0 else None
    step["admitted"] = None
    if slot is not None and not slot.config:
        step["admitted"] = (slot.meta & ((1 << 64) - 1), slot.admitted)
    return step


def tm_state(tm):
    reset = None if tm.reset_sync[1] is None else int(tm.reset_sync[1] == 0)
    flushing = logic_or(reset, tm.flush_request, tm.ack_sync[1]) if tm.started or reset == 1 else None
    return dict(reset=reset, request=tm.flush_request, acknowledge=tm.ack_sync[1], flushing=flushing,
                wr_seen=None if tm.wr_sync[1] is None else binary(tm.wr_sync[1]))


def tm_step(edge, time, before, tm):
    step = dict(domain="tm", edge=edge, time=time, **before)
    step["next_request"] = tm.flush_request
    step["rd_ptr"] = tm.rd_ptr if tm.known else None
    step["issue_ptr"] = tm.issue_ptr if tm.known else None
    return step
