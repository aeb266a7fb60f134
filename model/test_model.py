import math
import unittest

from model.egress_mirror import CORE_PERIOD_PS, TM_PERIOD_PS, checksum_update, lfsr_step, simulate

# offsets that differ by a multiple of 3 ps make the two clocks meet (500 and 737 ps
# do at core edge 272), so the tm offset is 738 ps.
CORE_OFFSET_PS = 500
TM_OFFSET_PS = 738

# three edges leave the flush handshake unknown at power-up, so use eight.
POWER_UP_EDGES = 8
SESSION, PROFILE, TEMPLATE, STATE, STATUS = range(5)

# IPv4 header of a UDP packet, 192.168.0.1 to 192.168.0.199, with its checksum
IPV4_HEADER = bytes.fromhex("45000073000040004011b861c0a80001c0a800c7")
IPV4_CHECKSUM = 0xB861


def idle(rst_n=1):
    return dict(rst_n=rst_n, valid=0, vector=0, meta=0)


def write(table, index, value):
    return dict(rst_n=1, valid=1, vector=value, meta=1 << 11 | 1 << 12 | table << 13 | index << 16)


def read(table, index):
    return dict(rst_n=1, valid=1, vector=0, meta=1 << 11 | table << 13 | index << 16)


def packet(session, tag=0, length=100, vector=0, request=1):
    meta = session | request << 10 | length << 12 | tag << 38
    return dict(rst_n=1, valid=1, vector=vector, meta=meta)


def session_entry(template, kind, profile, threshold=0xFFFF, truncation=0, destination=0):
    return 1 | template << 1 | kind << 9 | profile << 12 | truncation << 18 | destination << 32 | threshold << 44


def profile_entry(selects, count):
    value = count << 250
    for k, select in enumerate(selects):
        value |= select << 6 * k
    return value


def power_up():
    return [idle(0)] * POWER_UP_EDGES + [idle()] * 4


def tm_edges(core_inputs):
    return (CORE_OFFSET_PS + len(core_inputs) * CORE_PERIOD_PS - TM_OFFSET_PS) // TM_PERIOD_PS + 1


def tm_schedule(core_inputs, port):
    count = tm_edges(core_inputs)
    inputs = []
    for j in range(count):
        rst_n, ready = port(j, TM_OFFSET_PS + j * TM_PERIOD_PS)
        inputs.append(dict(rst_n=rst_n, ready=ready))
    return inputs


def run(core_inputs):
    tm_inputs = tm_schedule(core_inputs, lambda j, time: (int(j >= POWER_UP_EDGES), 1))
    return simulate(core_inputs, tm_inputs, 32, CORE_OFFSET_PS, TM_OFFSET_PS)


def copies(result):
    return [ports for ports in result.core if ports["copy_valid"]]


def replies(result):
    return [ports for ports in result.core if ports["orig_valid"] and ports["orig_meta"] >> 127]


def originals(result):
    return [ports for ports in result.core if ports["orig_valid"] and not ports["orig_meta"] >> 127]


def delivered(result, tm_inputs):
    pairs = []
    for j in range(1, len(result.tm)):
        ports = result.tm[j - 1]
        if ports["desc_valid"] and tm_inputs[j]["ready"]:
            pairs.append((j, ports))
    return pairs


def header_bytes(ports):
    return ports["copy_header"].to_bytes(96, "big")


def full_checksum(header):
    total = 0
    for i in range(0, 20, 2):
        if i != 10:
            total += int.from_bytes(header[i:i + 2], "big")
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


class SamplingTest(unittest.TestCase):
    def test_lfsr_sequence(self):
        values = [0xACE1]
        for _ in range(6):
            values.append(lfsr_step(values[-1]))
        self.assertEqual(values, [0xACE1, 0x5670, 0xAB38, 0x559C, 0x2ACE, 0x1567, 0x8AB3])

        value = lfsr_step(0xACE1)
        period = 1
        while value != 0xACE1:
            value = lfsr_step(value)
            period += 1
        self.assertEqual(period, 65535)

    def test_sampling_threshold(self):
        # LFSR values 0xACE1 0x5670 0xAB38 0x559C 0x2ACE 0x1567 0x8AB3 against 0x8000
        core = power_up() + [
            write(SESSION, 2, session_entry(0, 0, 0, threshold=0x8000)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 2, 0),
        ]
        for k in range(7):
            core.append(packet(2, tag=k))
            if k == 2:
                core.append(packet(2, tag=100, request=0))
                core.append(read(STATE, 2))
        core += [idle()] * 12
        result = run(core)
        mirrored = [ports["copy_valid"] for ports in originals(result) if ports["orig_meta"] >> 38 != 100]
        self.assertEqual(mirrored, [0, 1, 0, 1, 1, 1, 0])


class CopyHeaderTest(unittest.TestCase):
    def test_checksum_update(self):
        self.assertEqual(full_checksum(IPV4_HEADER), IPV4_CHECKSUM)
        for total in (0x0014, 0x00B8, 0x05DC, 0x0073, 0xFFFF):
            header = IPV4_HEADER[:2] + total.to_bytes(2, "big") + IPV4_HEADER[4:]
            self.assertEqual(checksum_update(IPV4_CHECKSUM, 0x0073, total), full_checksum(header))

    def test_vxlan_rewrite(self):
        # VXLAN template, 20 snapshot bytes, 1,000-byte packet cut at 128: T = 50 - 14 + 20 + 128
        ethernet = bytes.fromhex("0200000000010200000000020800")
        udp = bytes.fromhex("c00012b5003a0000")
        vxlan = bytes.fromhex("0800000000123400")
        template = int.from_bytes(bytes(14) + ethernet + IPV4_HEADER + udp + vxlan, "big")
        core = power_up() + [
            write(SESSION, 4, session_entry(1, 4, 1, truncation=128)),
            write(PROFILE, 1, profile_entry(list(range(20)), 20)),
            write(TEMPLATE, 1, template),
            write(STATE, 4, 0),
            packet(4, length=1000),
        ] + [idle()] * 12
        result = run(core)
        (ports,) = copies(result)
        self.assertEqual(ports["copy_start"], 14)
        header = header_bytes(ports)
        ip = header[14 + 14:14 + 34]
        self.assertEqual(int.from_bytes(ip[2:4], "big"), 184)
        self.assertEqual(int.from_bytes(ip[10:12], "big"), full_checksum(ip))
        self.assertEqual(header[14 + 34 + 4:14 + 34 + 6], (164).to_bytes(2, "big"))

    def check_layout(self, snapshot_bytes, expected, start):
        template = int.from_bytes(bytes(range(1, 65)), "big")
        vector = int.from_bytes(bytes(0x80 + i for i in range(64)), "big")
        core = power_up() + [
            write(SESSION, 5, session_entry(3, 0, 2, destination=0x123)),
            write(PROFILE, 2, profile_entry([5, 0, 63], 3)),
            write(TEMPLATE, 3, template),
            write(STATE, 5, 0),
            packet(5, vector=vector, length=100),
        ] + [idle()] * 16
        tm_inputs = tm_schedule(core, lambda j, time: (int(j >= POWER_UP_EDGES), 1))
        result = simulate(core, tm_inputs, snapshot_bytes, CORE_OFFSET_PS, TM_OFFSET_PS)
        (ports,) = copies(result)
        self.assertEqual(header_bytes(ports), expected)
        self.assertEqual(ports["copy_start"], start)

        (pair,) = [ports for _, ports in delivered(result, tm_inputs)]
        self.assertEqual(pair["desc_copy"], 0x123 | 17 << 12 | 100 << 19 | 5 << 33 | 1 << 43)
        self.assertEqual(pair["desc_copy_valid"], 1)

    def test_layout_24(self):
        expected = bytes(8) + bytes(range(1, 65)) + bytes([0x85, 0x80, 0xBF]) + bytes(21)
        self.check_layout(24, expected, 58)

    def test_layout_32(self):
        expected = bytes(range(1, 65)) + bytes([0x85, 0x80, 0xBF]) + bytes(29)
        self.check_layout(32, expected, 50)

    def test_layout_40(self):
        expected = bytes(range(9, 65)) + bytes([0x85, 0x80, 0xBF]) + bytes(37)
        self.check_layout(40, expected, 42)


class SessionStateTest(unittest.TestCase):
    def test_consecutive_sequence_numbers(self):
        core = power_up() + [
            write(SESSION, 7, session_entry(0, 2, 0)),
            write(SESSION, 9, session_entry(0, 2, 0)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 7, 5 << 32 | 0xFFFFFFFE),
            write(STATE, 9, 100),
            packet(7), packet(7), packet(7), packet(7),
            packet(9), packet(7),
            read(STATE, 7),
            packet(7),
            write(STATE, 7, 0x1000),
            packet(7),
            read(STATE, 7),
        ] + [idle()] * 12
        result = run(core)
        sequence = [int.from_bytes(header_bytes(ports)[ports["copy_start"] + 38:][:4], "big")
                    for ports in copies(result)]
        self.assertEqual(sequence, [0xFFFFFFFE, 0xFFFFFFFF, 0, 1, 100, 2, 3, 0x1000])
        state = [ports["orig_vector"] for ports in replies(result) if ports["orig_meta"] >> 13 & 7 == STATE]
        self.assertEqual(state[-3], 10 << 32 | 3)
        self.assertEqual(state[-1], 1 << 32 | 0x1001)


class QueueTest(unittest.TestCase):
    def test_queue_full(self):
        # with desc_ready low the read side still accepts two pairs into its
        # output queue and advances rd_ptr for them, so 130 vectors get room.
        core = power_up() + [
            write(SESSION, 3, session_entry(0, 2, 0)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 3, 1000),
        ]
        core += [packet(3, tag=k) for k in range(200)]
        core += [read(STATUS, 0), read(STATUS, 1)]
        stalled_until = CORE_OFFSET_PS + (len(core) + 20) * CORE_PERIOD_PS
        core += [idle()] * 200
        core += [packet(3, tag=200 + k) for k in range(5)] + [idle()] * 40
        tm_inputs = tm_schedule(core, lambda j, time: (int(j >= POWER_UP_EDGES), int(time > stalled_until)))
        result = simulate(core, tm_inputs, 32, CORE_OFFSET_PS, TM_OFFSET_PS)

        self.assertEqual(len(originals(result)), 205)
        sequence = [int.from_bytes(header_bytes(ports)[ports["copy_start"] + 38:][:4], "big")
                    for ports in copies(result)]
        self.assertEqual(sequence, list(range(1000, 1135)))
        status = [ports["orig_vector"] for ports in replies(result) if ports["orig_meta"] >> 13 & 7 == STATUS]
        self.assertEqual(status, [70, 32])
        self.assertEqual(result.stats["drops"], 70)

        pairs = delivered(result, tm_inputs)
        self.assertEqual(len(pairs), 135)
        first = pairs[0][0]
        self.assertEqual([j for j, _ in pairs[:130]], list(range(first, first + 130)))
        self.assertEqual([ports["desc_orig"] >> 38 for _, ports in pairs], list(range(130)) + list(range(200, 205)))


class ResetTest(unittest.TestCase):
    def test_staggered_reset(self):
        core = power_up() + [
            write(SESSION, 1, session_entry(0, 0, 0)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 1, 0),
        ]
        stale = 20
        core += [packet(1, tag=k) for k in range(stale)] + [idle()] * 12

        # tm_rst_n low for 3 edges, then core_rst_n low for 3 edges from the
        # first core edge one core cycle after tm_rst_n is released
        tm_low = tm_edges(core) + 2
        release = TM_OFFSET_PS + (tm_low + 3) * TM_PERIOD_PS
        core_low = (release + CORE_PERIOD_PS - CORE_OFFSET_PS) // CORE_PERIOD_PS + 1
        while len(core) < core_low + 3 + 60:
            tag = len(core)
            rst_n = int(not core_low <= tag < core_low + 3)
            core.append(dict(packet(1, tag=tag), rst_n=rst_n))
        core += [idle()] * 30

        port = lambda j, time: (int(j >= POWER_UP_EDGES and not tm_low <= j < tm_low + 3), int(j >= tm_low + 3))
        tm_inputs = tm_schedule(core, port)
        result = simulate(core, tm_inputs, 32, CORE_OFFSET_PS, TM_OFFSET_PS)

        self.assertIsNone(result.core[0]["orig_valid"])
        self.assertIsNone(result.tm[0]["desc_valid"])
        tags = [ports["desc_orig"] >> 38 for _, ports in delivered(result, tm_inputs)]
        self.assertTrue(tags)
        self.assertFalse([tag for tag in tags if tag < stale])

        reset_done = core_low + 5
        after = [ports for ports in result.core[reset_done:] if ports["orig_valid"] and not ports["orig_meta"] >> 127]
        self.assertTrue(all(ports["copy_valid"] for ports in after))
        self.assertEqual(tags, [ports["orig_meta"] >> 38 for ports in after])

    def test_tm_reset_alone(self):
        core = power_up() + [
            write(SESSION, 1, session_entry(0, 0, 0)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 1, 0),
        ]
        core += [packet(1, tag=k) for k in range(100)] + [idle()] * 30
        tm_low = 60
        port = lambda j, time: (int(j >= POWER_UP_EDGES and not tm_low <= j < tm_low + 3), 1)
        tm_inputs = tm_schedule(core, port)
        result = simulate(core, tm_inputs, 32, CORE_OFFSET_PS, TM_OFFSET_PS)

        # pairs flushed at the reset are lost, the rest come in order
        tags = [ports["desc_orig"] >> 38 for _, ports in delivered(result, tm_inputs)]
        left = [ports for ports in originals(result)]
        last_drop = max(k for k, ports in enumerate(left) if not ports["copy_valid"])
        resumed = [ports["orig_meta"] >> 38 for ports in left[last_drop + 1:]]
        self.assertEqual(tags[-len(resumed):], resumed)
        before = tags[:-len(resumed)]
        self.assertEqual(before, list(range(len(before))))
        self.assertLess(len(before), left[last_drop]["orig_meta"] >> 38)


# a second tm reset against the end of a flush, at several clock ratios: its first reset edge runs from the
# tm_clk edge before the tm side drops its request to the one after it stops flushing
class FlushRaceTest(unittest.TestCase):
    TM_PERIODS_PS = (481, 640, 909, 955)
    PHASES = 8

    def slot(self, tm_period, tm_offset, edges, second=None):
        core = power_up() + [
            write(SESSION, 1, session_entry(0, 0, 0)),
            write(PROFILE, 0, profile_entry([], 0)),
            write(TEMPLATE, 0, 0),
            write(STATE, 1, 0),
        ] + [idle()] * 4
        start = len(core)
        core += [packet(1, tag=start + k) for k in range(90)] + [idle()] * 70
        count = (CORE_OFFSET_PS + len(core) * CORE_PERIOD_PS - tm_offset) // tm_period + 1
        first = (CORE_OFFSET_PS + (start + 15) * CORE_PERIOD_PS - tm_offset) // tm_period + 1
        low = set(range(POWER_UP_EDGES)) | set(range(first, first + edges))
        if second is not None:
            low |= set(range(second - 2, second - 2 + edges))
        tm_inputs = [dict(rst_n=int(j not in low), ready=int(j > first + 45)) for j in range(count)]
        trace = []
        result = simulate(core, tm_inputs, 32, CORE_OFFSET_PS, tm_offset, CORE_PERIOD_PS, tm_period, trace)
        return tm_inputs, result, trace, first + edges + 1

    def problems(self, tm_inputs, result, trace):
        core_steps = [step for step in trace if step["domain"] == "core"]
        tm_steps = [step for step in trace if step["domain"] == "tm"]
        written = [step["written"] >> 38 for step in core_steps if step["written"] is not None]
        reset_edges = {step["edge"] for step in tm_steps if step["reset"] == 1}
        flush_end = max(step["edge"] for step in tm_steps if step["flushing"] == 1)
        taken = []
        for j in range(1, len(result.tm)):
            ports = result.tm[j - 1]
            if ports["desc_valid"] and tm_inputs[j]["ready"] and j not in reset_edges:
                taken.append((j, None if ports["desc_orig"] is None else ports["desc_orig"] >> 38))

        found = []
        position = 0
        for _, tag in taken:
            while position < len(written) and written[position] != tag:
                position += 1
            if position == len(written):
                found.append("stale pair")
                break
            position += 1
        if core_steps[-1]["next_wr_ptr"] != tm_steps[-1]["rd_ptr"]:
            found.append("pointers apart")
        fall = max(step["edge"] for step in core_steps if step["request"] == 1)
        admitted = [step["admitted"][0] >> 38 for step in core_steps
                    if step["edge"] > fall and step["admitted"] and step["admitted"][1]]
        after = [tag for j, tag in taken if j > flush_end]
        if not admitted or not after or after[0] != admitted[0]:
            found.append("wrong first pair")
        return found

    def sweep(self, tm_period, edges):
        failed = scenarios = 0
        for phase in range(self.PHASES):
            tm_offset = 700 + phase * tm_period // self.PHASES
            try:
                _, _, trace, first_last = self.slot(tm_period, tm_offset, edges)
            except ValueError:
                continue
            tm_steps = [step for step in trace if step["domain"] == "tm"]
            drop = next(step["edge"] for step in tm_steps if step["edge"] > first_last and step["acknowledge"] == 1)
            stop = next(step["edge"] for step in tm_steps if step["edge"] > drop and step["flushing"] == 0)
            for second in range(drop - 1, stop + 2):
                try:
                    tm_inputs, result, trace, _ = self.slot(tm_period, tm_offset, edges, second)
                except ValueError:
                    continue
                scenarios += 1
                failed += bool(self.problems(tm_inputs, result, trace))
        return failed, scenarios

    def test_minimum_tm_reset(self):
        for tm_period in self.TM_PERIODS_PS:
            edges = 3 + math.ceil(2 * CORE_PERIOD_PS / tm_period)
            failed, scenarios = self.sweep(tm_period, edges)
            self.assertGreaterEqual(scenarios, 6 * self.PHASES, f"tm_clk {tm_period} ps")
            self.assertEqual(failed, 0, f"tm_clk {tm_period} ps, {edges} edges")

    # the three edges that pass the synchronizer alone are too short at every ratio
    def test_three_edges_fail(self):
        for tm_period in self.TM_PERIODS_PS:
            failed, scenarios = self.sweep(tm_period, 3)
            self.assertGreater(failed, 0, f"tm_clk {tm_period} ps")


if __name__ == "__main__":
    unittest.main()
