#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench stimulus and expected responses
# =============================================================================

"""Writes one case file per testbench run into tests/cases/.

Each request is applied to the reference model in acceptance order, and its
expected status and data are written beside it. Usage:

    python3 model/gen_cases.py [OUTPUT_FOLDER]
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dht_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py tests/cases"

# -----------------------------------------------------------------------------
# Check modes of a request (case file column "mode")
# -----------------------------------------------------------------------------
MODE_EXACT           = 0x0
MODE_ANY_DATA        = 0x1
MODE_CONSISTENT      = 0x2
MODE_CONSISTENT_FULL = 0x3
FLAG_LATENCY         = 0x4
FLAG_HOT             = 0x8


# -----------------------------------------------------------------------------
# Requests
# -----------------------------------------------------------------------------
def lookup(key):
    return (m.OPC_LOOKUP, key, None)


def insert(key, value):
    return (m.OPC_INSERT, key, value)


def read(address):
    return (m.OPC_CFG_READ, address, None)


def write(address, data):
    return (m.OPC_CFG_WRITE, address, data)


def raw(opcode, key, data=None):
    return (opcode, key, data)


# -----------------------------------------------------------------------------
# Case file
# -----------------------------------------------------------------------------
class Case:
    def __init__(self, name, title, watchdog, seed):
        self.name = name
        self.title = title
        self.watchdog = watchdog
        self.random = random.Random(seed)
        self.model = m.Engine()
        self.keys = {0: m.KeyFinder(0, salt=seed * 7919 + 17)}
        self.lines = []
        self.index = 0
        self.check = MODE_EXACT
        self.table_exact = True
        self.counts = {}

    # Keys -----------------------------------------------------------------
    def finder(self):
        seed = self.model.seed
        if seed not in self.keys:
            self.keys[seed] = m.KeyFinder(seed, salt=seed ^ 0x2545F491)
        return self.keys[seed]

    def keys_of(self, bucket, count):
        return self.finder().keys(bucket % m.BUCKETS, count)

    def key_of(self, bucket):
        return self.keys_of(bucket, 1)[0]

    def value(self):
        # Bits 31:27 are not part of the value and must be ignored.
        return self.random.getrandbits(32)

    # Requests -------------------------------------------------------------
    def encode(self, request, flags):
        opcode, key, data = request
        # Every tag and source bit toggles, and the pair stays unique.
        tag = (self.index * 0x9E37) & 0xFFFF
        source = ((self.index >> 16) ^ (tag * 0x9E5)) & 0xFFF
        self.index += 1
        if data is None:
            data = self.random.getrandbits(32)
        word = m.pack_request(opcode, source, tag, key, data, self.random.getrandbits(32))

        is_key_op = opcode in (m.OPC_LOOKUP, m.OPC_INSERT) and self.model.enable & m.ENABLE_ENGINE
        if is_key_op and self.check == MODE_EXACT and not self.table_exact:
            raise RuntimeError(f"{self.name}: exact key operation on a table left unknown")
        result = self.model.access(opcode, key, data)
        status = result.status
        self.counts[status] = self.counts.get(status, 0) + 1
        mode = MODE_EXACT
        if result.data is None:
            mode = MODE_ANY_DATA
        if is_key_op and self.check != MODE_EXACT:
            mode = self.check
            if self.check == MODE_CONSISTENT_FULL:
                self.table_exact = False
        if result.barrier:
            self.table_exact = True
        data_out = 0 if result.data is None else result.data
        return f"1 {word:032x} {mode | flags:x} {status:x} {data_out:08x}", result

    def pair(self, first=None, second=None, flags0=0, flags1=0):
        """Present one request on each channel in the same cycle."""
        results = []
        fields = []
        for request, flags in ((first, flags0), (second, flags1)):
            if request is None:
                fields.append("0 " + "0" * 32 + " 0 0 00000000")
                results.append(None)
            else:
                text, result = self.encode(request, flags)
                fields.append(text)
                results.append(result)
        self.lines.append("P " + " ".join(fields))
        return results

    def one(self, request, channel=0, flags=0):
        if channel == 0:
            return self.pair(request, None, flags0=flags)[0]
        return self.pair(None, request, flags1=flags)[1]

    def stream(self, requests, flags=0):
        """Present requests two a cycle, in order."""
        results = []
        for i in range(0, len(requests), 2):
            chunk = requests[i:i + 2] + [None]
            results += [r for r in self.pair(chunk[0], chunk[1], flags, flags) if r is not None]
        return results

    def mixed(self, requests):
        """Present requests in pairs, alone on either channel, or after a gap."""
        results = []
        i = 0
        while i < len(requests):
            choice = self.random.randrange(6)
            if choice == 0:
                self.idle(self.random.randint(1, 3))
            elif choice == 1:
                results.append(self.one(requests[i], channel=0))
                i += 1
            elif choice == 2:
                results.append(self.one(requests[i], channel=1))
                i += 1
            else:
                chunk = requests[i:i + 2] + [None]
                results += [r for r in self.pair(chunk[0], chunk[1]) if r is not None]
                i += 2
        return results

    def serial(self, requests, flags=0):
        """Present requests one at a time, each after the previous response."""
        results = []
        for i, request in enumerate(requests):
            results.append(self.one(request, channel=i & 1, flags=flags))
            self.quiesce()
        return results

    # Control --------------------------------------------------------------
    def idle(self, cycles):
        if cycles > 0:
            self.lines.append(f"I {cycles}")

    def quiesce(self):
        self.lines.append("Q")

    def reset(self, cycles):
        self.lines.append(f"R {cycles}")
        self.model.reset()
        self.table_exact = True

    def timed_reset(self, delay, cycles, requests):
        """Reset after delay cycles while the requests are being offered.

        Which requests the reset finds accepted is not known here, so they
        must give the same answers on either side of it (fresh inserts and
        lookups of absent keys). The table and the counters are unknown
        afterwards until a clear and counter writes."""
        self.lines.append(f"T {delay} {cycles}")
        results = self.mixed(requests)
        self.quiesce()
        self.model.reset()
        self.forget("ACCEPTED", "LOOKUPS", "INSERTS", "HITS", "PROBES", "POOL_VISITS", "FULLS", "POOL_ALLOCS")
        self.table_exact = False
        return results

    def backpressure(self, low0, low1, percent):
        self.lines.append(f"B {low0} {low1} {percent}")

    def deadline(self, index):
        self.lines.append(f"D {index}")

    def limit(self, index, reference, extra, companion=-1, reference_companion=-1):
        """Request index must be answered within extra cycles more than the
        reference request took, or within extra cycles when reference is -1.
        With companions, both latencies count from the companion's."""
        self.lines.append(f"L {index} {reference} {extra} {companion} {reference_companion}")

    def marker(self, code):
        self.lines.append(f"M {code}")

    def gap(self, index, reference, cycles):
        """Request index must transfer exactly cycles after the reference."""
        self.lines.append(f"G {index} {reference} {cycles}")

    def consistent(self, allow_full=False):
        self.check = MODE_CONSISTENT_FULL if allow_full else MODE_CONSISTENT

    def exact(self):
        self.check = MODE_EXACT

    def forget(self, *names):
        if names:
            self.model.forget_counters(names)
        else:
            self.model.forget_counters()

    # Register sweeps --------------------------------------------------------
    def read_all_registers(self, channel=0):
        addresses = [m.CSR_SEED, m.CSR_PROBE_LIMIT, m.CSR_ENABLE, m.CSR_CLEAR,
                     m.CSR_ACCEPTED, m.CSR_POOL_ALLOCS]
        for bank in range(m.BANKS):
            for counter in range(6):
                addresses.append(m.bank_counter_address(bank, counter))
        for i, address in enumerate(addresses):
            self.one(read(address), channel=(channel + i) & 1)
            self.quiesce()

    def write_counters(self, base, channel=0, step=True):
        """Write every counter to a known value and quiesce."""
        self.one(write(m.CSR_POOL_ALLOCS, base), channel=channel)
        self.quiesce()
        for bank in range(m.BANKS):
            for counter in range(6):
                data = (base + (0x100 * bank + counter if step else 0)) & m.MASK32
                self.one(write(m.bank_counter_address(bank, counter), data), channel=(channel + counter) & 1)
                self.quiesce()

    def save(self, folder):
        path = os.path.join(folder, f"{self.name}.txt")
        with open(path, "w") as handle:
            handle.write(f"# Generated by {COMMAND}; do not edit.\n")
            handle.write(f"# {self.title}\n")
            handle.write("# X watchdog cycles, R reset cycles, T reset delay and cycles, I idle cycles,\n")
            handle.write("# Q wait for every response, B ready low cycles on each channel and random\n")
            handle.write("# percent, D request that must be answered, L request, reference request\n")
            handle.write("# and extra cycles of its latency limit, M figure marker, E end,\n")
            handle.write("# P v0 request0 mode0 status0 data0 v1 request1 mode1 status1 data1.\n")
            handle.write("# Mode 0 exact, 1 status only, 2 order free, 3 order free or FULL,\n")
            handle.write("# plus 4 for a latency sample and 8 for a hot-bucket completion.\n")
            if any(line.startswith("G ") for line in self.lines):
                handle.write("# G request, reference request and cycles between their transfers.\n")
            handle.write(f"X {self.watchdog}\n")
            for line in self.lines:
                handle.write(line + "\n")
            handle.write("E\n")
        return path


# -----------------------------------------------------------------------------
# Scenario building blocks
# -----------------------------------------------------------------------------
def fill(case, bucket, count=4):
    """Insert count keys of one bucket, one pair a cycle, and quiesce."""
    keys = case.keys_of(bucket, count)
    case.stream([insert(key, case.value()) for key in keys])
    case.quiesce()
    return keys


def verify(case, keys):
    """Look up keys two a cycle, then quiesce."""
    case.stream([lookup(key) for key in keys])
    case.quiesce()


def check_no_full(results, name):
    for result in results:
        if result is not None and result.status == m.FULL:
            raise RuntimeError(f"{name}: the model answered FULL where every insert must succeed")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", "Sustained workload: both channels every cycle, 4,096 uniform keys, half inserts",
                watchdog=20000, seed=1)
    case.reset(20)
    universe = [case.finder().fresh() for _ in range(4096)]
    requests = []
    for _ in range(2 * 2600):
        key = universe[case.random.randrange(4096)]
        if case.random.getrandbits(1):
            requests.append(insert(key, case.value()))
        else:
            requests.append(lookup(key))
    warm = 2 * 400
    steady = 2 * 2000
    results = case.stream(requests[:warm])
    case.marker(1)
    results += case.stream(requests[warm:warm + steady])
    case.marker(2)
    results += case.stream(requests[warm + steady:])
    check_no_full(results, case.name)
    case.quiesce()

    # Placement between a bucket's own keys and ring keys is order free, so
    # only the counters that do not depend on it are compared.
    case.forget()
    case.read_all_registers()
    return case


def case_latency():
    case = Case("latency", "First-bucket latency, one operation at a time, and register reads",
                watchdog=8000, seed=2)
    case.reset(20)
    for bank_bucket in (0, 1, 2, 3, 0x155, 0x2AA, 0x3FE, 0x7FF):
        keys = case.keys_of(bank_bucket, 3)
        case.serial([insert(keys[0], case.value()),
                     lookup(keys[0]),
                     lookup(keys[1]),
                     insert(keys[1], case.value()),
                     insert(keys[0], case.value()),
                     lookup(keys[1]),
                     lookup(keys[2])], flags=FLAG_LATENCY)
    case.read_all_registers(channel=1)
    return case


def case_hot_bucket():
    case = Case("hot_bucket", "Back-to-back inserts to one bucket: four claims, then updates",
                watchdog=4000, seed=3)
    case.reset(20)
    for bucket in (0x123, 0x6BE):
        keys = case.keys_of(bucket, 4)
        requests = [insert(key, case.value()) for key in keys]
        for round_ in range(7):
            requests += [insert(key, case.value()) for key in keys]
        case.stream(requests, flags=FLAG_HOT)
        case.quiesce()
        case.marker(3)
        verify(case, keys)

    # One channel only, one request a cycle
    keys = case.keys_of(0x40D, 4)
    for i in range(16):
        case.one(insert(keys[i % 4], case.value()), channel=(i >> 2) & 1)
    case.quiesce()
    verify(case, keys)
    case.read_all_registers()
    return case


def case_reset():
    case = Case("reset", "Reset in mid-traffic, one-cycle reset pulses and accesses right after reset",
                watchdog=40000, seed=4)
    case.reset(20)

    # Registers away from reset values, traffic in flight, then reset
    case.one(write(m.CSR_SEED, 0x0BADF00D))
    case.quiesce()
    case.one(write(m.CSR_PROBE_LIMIT, 9), channel=1)
    case.quiesce()
    case.one(write(m.CSR_ENABLE, 0xB))
    case.quiesce()
    old = [case.finder().fresh() for _ in range(40)]
    case.stream([insert(key, case.value()) for key in old])
    case.reset(4)
    case.pair(lookup(old[0]), insert(old[1], 0x1234567))
    case.pair(lookup(old[1]), lookup(old[2]))
    case.quiesce()
    case.read_all_registers()

    # One-cycle pulse in mid-traffic
    keys = [case.finder().fresh() for _ in range(60)]
    case.stream([insert(key, case.value()) for key in keys])
    case.quiesce()
    case.stream([lookup(key) for key in keys[:30]])
    case.reset(1)
    case.pair(lookup(keys[40]), lookup(keys[41]))
    case.quiesce()
    case.read_all_registers(channel=1)

    # Reset with responses held back in the partitions
    keys = [case.finder().fresh() for _ in range(24)]
    case.stream([insert(key, case.value()) for key in keys[:12]])
    case.quiesce()
    case.backpressure(200, 200, 0)
    case.stream([lookup(key) for key in keys[:16]])
    case.idle(20)
    case.reset(1)
    case.backpressure(0, 0, 0)
    case.pair(insert(keys[0], 77), None)
    case.pair(lookup(keys[0]), lookup(keys[1]))
    case.quiesce()

    # Reset in the middle of a clear
    keys = [case.finder().fresh() for _ in range(16)]
    case.stream([insert(key, case.value()) for key in keys])
    case.quiesce()
    case.one(write(m.CSR_CLEAR, 1))
    case.idle(40)
    case.reset(2)
    case.pair(None, lookup(keys[3]))
    case.quiesce()
    case.stream([insert(key, case.value()) for key in keys[:8]])
    case.quiesce()
    verify(case, keys)
    case.read_all_registers()

    # Resets that fall while requests wait for ready, with every queue full
    for delay, cycles, hold in ((60, 1, 0), (45, 3, 150), (90, 1, 300)):
        case.backpressure(hold, hold, 0)
        fresh = [case.finder().fresh() for _ in range(48)]
        absent = [case.finder().fresh() for _ in range(48)]
        requests = []
        for i in range(48):
            requests += [insert(fresh[i], case.value()), lookup(absent[i])]
        case.timed_reset(delay, cycles, requests)
        case.backpressure(0, 0, 0)
        case.one(write(m.CSR_CLEAR, 0))
        case.quiesce()
        case.table_exact = True
        case.write_counters(0x100, channel=1)
        case.one(write(m.CSR_ACCEPTED, 0x200))
        case.quiesce()
        verify(case, fresh[::6])

    # Every bucket filled with the ring off, so that any two buckets sharing
    # one row answer FULL. The reset sweep and then the clear sweep must
    # empty every row.
    for sweep in ("reset", "clear"):
        case.one(write(m.CSR_ENABLE, 0xD), channel=1)
        case.quiesce()
        table = []
        for bucket in range(m.BUCKETS):
            table.append(case.keys_of(bucket, 4))
        requests = [insert(k, case.value()) for slot in range(4) for keys in table for k in keys[slot:slot + 1]]
        results = case.stream(requests)
        check_no_full(results, case.name)
        case.quiesce()
        if sweep == "reset":
            case.reset(2)
        else:
            case.one(write(m.CSR_CLEAR, 0))
            case.quiesce()
        case.stream([lookup(keys[3]) for keys in table])
        case.quiesce()
    case.read_all_registers(channel=1)
    return case


def case_order():
    case = Case("order", "Same-bucket and same-key ordering at short gaps, and dispatch order under stall",
                watchdog=12000, seed=5)
    case.reset(20)

    # Insert then insert, insert then lookup, one bucket, gaps of 0 to 5
    for gap in range(6):
        bucket = 0x80 + 37 * gap
        base = fill(case, bucket, 2)
        first, second = case.keys_of(bucket, 2)
        channel = gap & 1
        if gap == 0:
            case.pair(insert(first, case.value()), insert(second, case.value()))
        else:
            case.one(insert(first, case.value()), channel=channel)
            case.idle(gap - 1)
            case.one(insert(second, case.value()), channel=1 - channel)
        case.quiesce()
        verify(case, base + [first, second])

        bucket = 0x400 + 41 * gap
        key = case.key_of(bucket)
        if gap == 0:
            case.pair(insert(key, case.value()), lookup(key))
        else:
            case.one(insert(key, case.value()), channel=channel)
            case.idle(gap - 1)
            case.one(lookup(key), channel=channel)
        case.quiesce()

        if gap == 0:
            case.pair(insert(key, case.value()), insert(key, case.value()))
            case.pair(lookup(key), None)
        else:
            case.one(insert(key, case.value()), channel=1 - channel)
            case.idle(gap - 1)
            case.one(insert(key, case.value()), channel=channel)
            case.idle(gap - 1)
            case.one(lookup(key), channel=1 - channel)
        case.quiesce()

        # A full bucket: the second insert goes over the ring
        bucket = 0x600 + 29 * gap
        fill(case, bucket, 3)
        first, second = case.keys_of(bucket, 2)
        case.one(insert(first, case.value()), channel=channel)
        case.idle(gap - 1 if gap else 0)
        case.one(lookup(first), channel=1 - channel)
        case.one(insert(second, case.value()), channel=channel)
        case.idle(gap - 1 if gap else 0)
        case.one(lookup(second), channel=channel)
        case.quiesce()

    # Fill partition 2's queues through response back-pressure while one key
    # is inserted on both channels one cycle apart.
    for variant in range(2):
        filler = []
        for i in range(40):
            filler.append(case.key_of(4 * (50 + i) + 2))
        key = case.key_of(4 * 300 + 2)
        other = case.key_of(4 * 301 + 2)
        case.backpressure(160, 160, 0)
        case.stream([insert(k, case.value()) for k in filler[:30]])
        if variant == 0:
            case.pair(insert(filler[30], case.value()), insert(key, 1))
            case.pair(insert(key, 2), insert(other, 5))
            case.pair(insert(other, 6), lookup(key))
        else:
            case.pair(insert(key, 3), insert(filler[30], case.value()))
            case.pair(insert(other, 7), insert(key, 4))
            case.pair(lookup(key), insert(other, 8))
        case.pair(insert(key, 9 + variant), insert(key, 11 + variant))
        case.stream([insert(k, case.value()) for k in filler[31:]])
        case.quiesce()
        verify(case, [key, other] + filler)
    case.read_all_registers()
    return case


def case_overflow():
    case = Case("overflow", "Ring and pool under load: chains, queues full, entry pressure and saturation",
                watchdog=40000, seed=6)
    case.reset(20)

    # Two inserts with home b while b and b+1 are full and b+1 has no chain
    bucket = 0x205
    home = fill(case, bucket, 4)
    probe = fill(case, bucket + 1, 4)
    keys = case.keys_of(bucket, 3)
    case.pair(insert(keys[0], case.value()), insert(keys[1], case.value()))
    case.pair(insert(keys[2], case.value()), None)
    case.quiesce()
    verify(case, home + probe + keys)
    case.one(read(m.bank_counter_address(2, m.POOL_VISITS)))
    case.quiesce()

    for channel in range(2):
        bucket = 0x30A + 8 * channel
        home = fill(case, bucket, 4)
        probe = fill(case, bucket + 1, 4)
        first, second = case.keys_of(bucket, 2)
        local = case.key_of(bucket + 1)
        case.one(insert(first, case.value()), channel=channel)
        case.one(lookup(first), channel=1 - channel)
        case.pair(lookup(second), insert(local, case.value()))
        case.pair(insert(second, case.value()), lookup(local))
        case.pair(lookup(second), lookup(first))
        case.quiesce()
        verify(case, home + probe + [first, second, local])

    # The last bucket probes bucket 0, and its chain hangs off bucket 0
    last = fill(case, m.BUCKETS - 1, 4)
    first = fill(case, 0, 4)
    wrapped = case.keys_of(m.BUCKETS - 1, 6)
    case.stream([insert(k, case.value()) for k in wrapped])
    case.quiesce()
    verify(case, last + first + wrapped + case.keys_of(0, 1))

    # Response queues full while inserts arrive over the ring into partition 1
    ring_keys = []
    local_keys = []
    for i in range(6):
        bucket = 4 * (20 + i)
        fill(case, bucket, 4)
        ring_keys += case.keys_of(bucket, 3)
        local_keys += case.keys_of(bucket + 2, 2)
    case.backpressure(220, 220, 0)
    requests = []
    for i in range(len(ring_keys)):
        requests.append(insert(ring_keys[i], case.value()))
        if i < len(local_keys):
            requests.append(insert(local_keys[i], case.value()))
    case.stream(requests)
    case.quiesce()
    verify(case, ring_keys + local_keys)

    # Updates to four buckets of partition 3 every cycle, with one insert
    # arriving over the ring into partition 3
    buckets = [4 * (100 + i) + 3 for i in range(4)]
    hot = [case.keys_of(b, 2) for b in buckets]
    case.stream([insert(k, case.value()) for pair in hot for k in pair])
    case.quiesce()
    ring_home = 4 * 120 + 2
    fill(case, ring_home, 4)
    ring_key = case.key_of(ring_home)
    updates = []
    for i in range(160):
        updates.append(insert(hot[i % 4][(i >> 2) & 1], case.value()))
    case.stream(updates[:8])
    ring_index = case.index
    case.one(insert(ring_key, case.value()))
    case.stream(updates[8:140])
    case.deadline(ring_index)
    case.stream(updates[140:])
    case.quiesce()
    verify(case, [ring_key] + [k for pair in hot for k in pair])

    # A ring operation walking a long chain holds the ring entry while local
    # updates pin the others, so the next ring operation waits for an entry
    # and local issue must stop for it.
    case.one(write(m.CSR_PROBE_LIMIT, 15))
    case.quiesce()
    walk_home = 4 * 140 + 2
    fill(case, walk_home, 4)
    fill(case, walk_home + 1, 4)
    chain_keys = case.keys_of(walk_home, 36)
    case.stream([insert(k, case.value()) for k in chain_keys])
    case.quiesce()
    ring_homes = [4 * (150 + i) + 2 for i in range(3)]
    for home in ring_homes:
        fill(case, home, 4)
    waiting = [case.key_of(home) for home in ring_homes]
    case.stream(updates[:8])
    case.pair(lookup(chain_keys[-1]), insert(waiting[0], case.value()))
    first_waiting = case.index - 1
    case.pair(insert(waiting[1], case.value()), insert(waiting[2], case.value()))
    last_waiting = case.index - 1
    case.stream(updates[8:150])
    case.deadline(first_waiting)
    case.deadline(last_waiting)
    case.stream(updates[150:])
    case.quiesce()
    verify(case, waiting + chain_keys[-2:])
    case.one(write(m.CSR_PROBE_LIMIT, 4))
    case.quiesce()

    # Table loaded past its home slots, then both channels saturated. A
    # bucket's own keys and keys arriving over the ring race for its slots,
    # so the counters that depend on placement are not compared.
    case.one(write(m.CSR_CLEAR, 0))
    case.quiesce()
    region = range(0x500, 0x540)
    loaded = []
    for bucket in region:
        loaded += case.keys_of(bucket, 6)
    case.random.shuffle(loaded)
    results = case.stream([insert(k, case.value()) for k in loaded])
    check_no_full(results, case.name)
    case.forget()
    requests = []
    extra = []
    for bucket in region:
        extra += case.keys_of(bucket, 2)
    population = loaded + extra
    for i in range(1000):
        key = population[case.random.randrange(len(population))]
        if case.random.getrandbits(1):
            requests.append(insert(key, case.value()))
        else:
            requests.append(lookup(key))
    results = case.stream(requests)
    check_no_full(results, case.name)
    case.quiesce()
    verify(case, population)
    ring_protocol(case)
    case.read_all_registers()
    return case


def ring_protocol(case):
    """Ring and pool cases found by the protocol models, and the entry rules."""
    case.exact()
    case.one(write(m.CSR_CLEAR, 0))
    case.quiesce()
    case.one(write(m.CSR_PROBE_LIMIT, 4), channel=1)
    case.quiesce()
    case.one(write(m.CSR_POOL_ALLOCS, 0x1000))
    case.quiesce()

    # Insert and lookup of one key in one pair, both over the ring, while the
    # insert allocates and then while it walks
    for channel in range(2):
        bucket = 0x105 + 8 * channel
        home = fill(case, bucket, 4)
        probe = fill(case, bucket + 1, 4)
        keys = case.keys_of(bucket, 5)
        for key in keys:
            if channel == 0:
                case.pair(insert(key, case.value()), lookup(key))
            else:
                case.pair(lookup(keys[0]), None)
                case.pair(insert(key, case.value()), lookup(key))
        case.quiesce()
        verify(case, home + probe + keys)
    case.one(read(m.CSR_POOL_ALLOCS), channel=1)
    case.quiesce()

    # Two inserts back to back at the end of an empty chain share one new
    # pool bucket
    bucket = 0x12A
    home = fill(case, bucket, 4)
    probe = fill(case, bucket + 1, 4)
    case.one(read(m.CSR_POOL_ALLOCS))
    case.quiesce()
    first, second = case.keys_of(bucket, 2)
    case.pair(insert(first, case.value()), insert(second, case.value()))
    case.quiesce()
    case.one(read(m.CSR_POOL_ALLOCS))
    case.quiesce()
    verify(case, home + probe + [first, second])

    # Allocation links into the probe bucket's entry while local updates and
    # lookups of that bucket issue every other cycle, at each offset. Each
    # update is looked up at once, so that a link claim from a copy that
    # misses the update shows before a later update hides it.
    for offset in range(8):
        probe_bucket = 0x140 + 4 * offset + 2 * (offset & 1)
        fill(case, probe_bucket - 1, 4)
        probe = fill(case, probe_bucket, 4)
        key = case.key_of(probe_bucket - 1)
        updates = []
        for i in range(20):
            updates += [insert(probe[i % 4], case.value()), lookup(probe[i % 4])]
        case.stream(updates[:offset])
        case.pair(insert(key, case.value()), updates[offset])
        case.stream(updates[offset + 1:])
        case.quiesce()
        verify(case, probe + [key])

    case.one(write(m.CSR_PROBE_LIMIT, 15), channel=1)
    case.quiesce()
    for partition in range(m.BANKS):
        entry_pressure(case, partition, 0x60 + 0x40 * partition)
    case.one(write(m.CSR_PROBE_LIMIT, 4), channel=1)
    case.quiesce()


def entry_pressure(case, partition, base):
    """Ring inserts into one partition while local updates pin its entries.

    Local updates cycle over buckets of the partition in sub-bank 0 to pin
    their entries. Ring operations go to buckets in sub-bank 1, whose
    SRAM port the local write-backs leave free. Each ring insert shares its
    pair with a lookup in another partition, whose latency takes out any
    stall ahead of the partitions."""
    def bucket(local):
        return (4 * local + partition) % m.BUCKETS

    local_keys = [fill(case, bucket(base + 2 * i), 2) for i in range(4)]
    quiet = fill(case, bucket(base + 0x20) ^ 2, 4)
    probe_buckets = [bucket(base + 0x11 + 2 * i) for i in range(2)]
    for probe_bucket in probe_buckets:
        fill(case, probe_bucket - 1, 4)

    def local_stream(count, buckets):
        return [insert(local_keys[i % buckets][(i // buckets) & 1], case.value()) for i in range(count)]

    def ring_pair(probe_bucket, number):
        case.pair(insert(case.key_of(probe_bucket - 1), case.value()), lookup(quiet[number % 4]))
        return case.index - 2, case.index - 1

    # Reference latency of a ring insert that finds room in its probe bucket
    references = []
    for number, probe_bucket in enumerate(probe_buckets):
        references.append(ring_pair(probe_bucket, number))
        case.quiesce()

    # Rule 4: a ring lookup walks a long chain and a ring insert that
    # allocates waits for the walker, so ring operations hold two entries.
    # Local updates then alternate over two buckets, and may take only one
    # of the two free entries. The next ring insert finds the kept entry at
    # once, so it gets a limit of 7 cycles over the reference, below the 8
    # cycles after which rule 9 would act.
    first_walk = bucket(base + 0x15)
    first_alloc = bucket(base + 0x17)
    for head in (first_walk, first_alloc):
        fill(case, head - 1, 4)
        fill(case, head, 4)
    first_chain = case.keys_of(first_walk - 1, 36)
    case.stream([insert(k, case.value()) for k in first_chain])
    case.quiesce()
    first_allocated = case.key_of(first_alloc - 1)
    stream = local_stream(160, 2)
    case.pair(lookup(first_chain[-1]), None)
    case.pair(insert(first_allocated, case.value()), None)
    case.idle(12)
    case.stream(stream[:30])
    ring, companion = ring_pair(probe_buckets[0], 0)
    case.limit(ring, references[0][0], 7, companion, references[0][1])
    case.stream(stream[30:])
    case.quiesce()
    verify(case, first_chain[-4:] + [first_allocated])

    # Rule 9 request sequence of the deep pipeline model: local updates
    # alternate over two buckets, a ring lookup walks a long chain and a ring
    # insert that allocates waits for the walker. The next ring insert must
    # be answered while the updates go on, and within the 12-cycle wait that
    # the model proves.
    walk_bucket = bucket(base + 0x19)
    alloc_bucket = bucket(base + 0x1B)
    fill(case, walk_bucket - 1, 4)
    fill(case, walk_bucket, 4)
    fill(case, alloc_bucket - 1, 4)
    fill(case, alloc_bucket, 4)
    chain = case.keys_of(walk_bucket - 1, 36)
    case.stream([insert(k, case.value()) for k in chain])
    case.quiesce()
    allocated = case.key_of(alloc_bucket - 1)
    stream = local_stream(240, 2)
    case.stream(stream[:20])
    case.pair(lookup(chain[-1]), stream[20])
    case.stream(stream[21:25])
    case.pair(insert(allocated, case.value()), stream[25])
    case.stream(stream[26:30])
    ring, companion = ring_pair(probe_buckets[1], 1)
    case.limit(ring, references[1][0], 12, companion, references[1][1])
    case.stream(stream[30:])
    case.quiesce()
    verify(case, chain[-4:] + [allocated] + [k for keys in local_keys for k in keys])


def case_barrier():
    case = Case("barrier", "Clear and seed writes with traffic on both channels",
                watchdog=25000, seed=7)
    case.reset(20)
    settled = [case.finder().fresh() for _ in range(24)]
    case.stream([insert(k, case.value()) for k in settled])
    case.quiesce()

    for barrier in ("clear", "seed"):
        for barrier_channel in (1, 0):
            if barrier == "clear":
                request = write(m.CSR_CLEAR, case.random.getrandbits(32))
            else:
                request = write(m.CSR_SEED, case.random.getrandbits(32))
            before = [case.finder().fresh() for _ in range(20)]
            keys = [case.finder().fresh() for _ in range(6)]
            case.stream([insert(k, case.value()) for k in before[:12]] + [lookup(k) for k in settled[:8]])
            if barrier_channel == 1:
                case.pair(insert(keys[0], case.value()), request)
            else:
                case.pair(request, insert(keys[0], case.value()))
            case.pair(insert(keys[1], case.value()), lookup(keys[0]))
            case.pair(lookup(keys[1]), insert(keys[2], case.value()))
            case.pair(insert(keys[0], case.value()), insert(keys[3], case.value()))
            case.stream([insert(k, case.value()) for k in before[12:]] + [lookup(k) for k in settled[8:16]])
            case.quiesce()
            verify(case, settled + before + keys)
            case.one(read(m.CSR_SEED), channel=1)
            case.quiesce()
            settled = before[12:] + keys

    # Two barriers in one pair, and one right behind another
    keys = [case.finder().fresh() for _ in range(8)]
    case.stream([insert(k, case.value()) for k in keys])
    case.pair(write(m.CSR_CLEAR, 0), write(m.CSR_SEED, 0x5EED0001))
    case.pair(insert(keys[0], case.value()), write(m.CSR_CLEAR, 0))
    case.pair(insert(keys[1], case.value()), lookup(keys[0]))
    case.quiesce()
    verify(case, keys)

    # Clear while a ring insert waits in the probe partition for a response
    # slot. The insert was accepted first, so it takes effect and the clear
    # then removes it. The home bucket is filled again afterwards, because a
    # lookup would otherwise stop at its free slot. The lookups ahead of it
    # fill the partition's response path, whose depth is not visible at the
    # ports, so several counts are tried.
    for partition in range(m.BANKS):
        for count in range(6, 13, 2):
            probe_bucket = 4 * (0x150 + 4 * partition + count) + partition
            fill(case, probe_bucket - 1, 4)
            held = [case.key_of(4 * (0x180 + 3 * i) + partition) for i in range(count)]
            key = case.key_of(probe_bucket - 1)
            case.backpressure(120, 120, 0)
            case.stream([lookup(k) for k in held])
            case.idle(20)
            case.pair(insert(key, case.value()), write(m.CSR_CLEAR, 0))
            case.quiesce()
            case.backpressure(0, 0, 0)
            fill(case, probe_bucket - 1, 4)
            verify(case, [key] + held[:2])

    # Barrier while responses are held back
    case.backpressure(120, 120, 0)
    keys = [case.finder().fresh() for _ in range(30)]
    case.stream([insert(k, case.value()) for k in keys[:20]])
    case.pair(insert(keys[20], case.value()), write(m.CSR_SEED, 0x7777AAAA))
    case.stream([insert(k, case.value()) for k in keys[21:]])
    case.quiesce()
    verify(case, keys)
    case.read_all_registers()
    return case


def case_ring_wait():
    case = Case("ring_wait", "Ring operations while local write-backs take their sub-bank port",
                watchdog=6000, seed=12)
    case.reset(20)

    # Local updates to two buckets of one sub-bank issue every cycle, and
    # each writes back. A ring insert whose probe bucket lies in the same
    # sub-bank must still be answered while the updates go on. A third
    # bucket would wait for the entry kept for the ring and pause the stream.
    for partition in range(m.BANKS):
        local_keys = [fill(case, 4 * (0x40 + 2 * i) + partition, 2) for i in range(2)]
        probe_bucket = 4 * 0x50 + partition
        fill(case, probe_bucket - 1, 4)
        key = case.key_of(probe_bucket - 1)
        updates = [insert(local_keys[i % 2][(i // 2) & 1], case.value()) for i in range(300)]
        case.stream(updates[:20])
        case.pair(insert(key, case.value()), updates[20])
        waiting = case.index - 2
        case.stream(updates[21:200])
        case.deadline(waiting)
        case.stream(updates[200:])
        case.quiesce()
        verify(case, [key] + [k for keys in local_keys for k in keys])
    case.read_all_registers()
    return case


def case_pool():
    case = Case("pool", "Pool reuse after a clear, and pool exhaustion",
                watchdog=40000, seed=8)
    case.reset(20)

    # Overflow into the pool, clear, refill with other keys of the same
    # buckets, and look up the cleared keys
    heads = [0x0F0, 0x0F5, 0x1FA, 0x6FF]
    cleared = []
    for bucket in heads:
        cleared += fill(case, bucket, 4)
        cleared += fill(case, bucket + 1, 4)
        cleared += case.keys_of(bucket, 11)
        case.stream([insert(k, case.value()) for k in cleared[-11:]])
        case.quiesce()
    case.one(write(m.CSR_CLEAR, 0), channel=1)
    case.quiesce()
    refill = []
    for bucket in heads:
        refill += fill(case, bucket, 4)
        refill += fill(case, bucket + 1, 4)
        refill += case.keys_of(bucket, 4)
        case.stream([insert(k, case.value()) for k in refill[-4:]])
        case.quiesce()
    verify(case, cleared + refill)
    case.one(read(m.CSR_POOL_ALLOCS))
    case.quiesce()

    # Exhaust the pool: 127 chains of four pool buckets
    case.one(write(m.CSR_CLEAR, 0))
    case.quiesce()
    first = 0x020
    chains = 127
    spare = 8
    filled = []
    for bucket in range(first, first + chains + spare + 1):
        filled += case.keys_of(bucket, 4)
    results = case.stream([insert(k, case.value()) for k in filled])
    check_no_full(results, case.name)
    case.quiesce()
    pooled = []
    for bucket in range(first, first + chains):
        pooled.append(case.keys_of(bucket, 16))
    requests = []
    for depth in range(16):
        for keys in pooled:
            requests.append(insert(keys[depth], case.value()))
    results = case.stream(requests)
    check_no_full(results, case.name)
    case.quiesce()
    case.one(read(m.CSR_POOL_ALLOCS), channel=1)
    case.quiesce()

    # The last allocation of each chain rewrote its third pool bucket, which
    # mostly lies in the upper pool SRAM. One key of each is looked up.
    verify(case, [keys[8 + i % 4] for i, keys in enumerate(pooled)])

    # Eight partitions' worth of allocations race for the last four buckets
    racers = [case.key_of(bucket) for bucket in range(first + chains, first + chains + spare)]
    case.consistent(allow_full=True)
    case.stream([insert(k, case.value()) for k in racers])
    case.quiesce()
    case.stream([lookup(k) for k in racers])
    case.quiesce()
    case.forget("HITS", "FULLS", "POOL_VISITS", "PROBES")
    case.exact()
    case.table_exact = True
    case.one(read(m.CSR_POOL_ALLOCS))
    case.quiesce()

    # Pool empty: a chain below the limit cannot grow
    case.one(write(m.CSR_PROBE_LIMIT, 5), channel=1)
    case.quiesce()
    late = case.key_of(first)
    case.one(insert(late, case.value()))
    case.quiesce()
    case.one(lookup(late), channel=1)
    case.quiesce()
    sample = [keys[d] for keys in pooled[::9] for d in (0, 7, 15)]
    verify(case, sample + filled[::13])

    # After the clear every pool bucket is reused with stale contents
    case.one(write(m.CSR_CLEAR, 0))
    case.quiesce()
    renewed = []
    for bucket in range(first, first + 6):
        renewed += case.keys_of(bucket, 4)
    renewed_home = case.keys_of(first + 6, 4)
    case.stream([insert(k, case.value()) for k in renewed + renewed_home])
    case.quiesce()
    renewed_pool = []
    for bucket in range(first, first + 6):
        renewed_pool += case.keys_of(bucket, 5)
    case.stream([insert(k, case.value()) for k in renewed_pool])
    case.quiesce()
    verify(case, renewed_pool + [k for keys in pooled[:6] for k in keys] + racers)
    case.read_all_registers()
    return case


def case_probe_limit():
    case = Case("probe_limit", "Chains at and beyond the probe limit",
                watchdog=8000, seed=11)
    case.reset(20)
    case.one(write(m.CSR_PROBE_LIMIT, 0xFFFFFFF2))
    case.quiesce()
    bucket = 0x111
    home = fill(case, bucket, 4)
    probe = fill(case, bucket + 1, 4)
    chain = case.keys_of(bucket, 9)
    case.serial([insert(k, case.value()) for k in chain])
    case.serial([lookup(k) for k in chain])
    for limit in (1, 0, 3, 15):
        case.one(write(m.CSR_PROBE_LIMIT, limit), channel=limit & 1)
        case.quiesce()
        verify(case, chain)
        case.serial([insert(chain[5], case.value()), insert(case.key_of(bucket), case.value())])
    verify(case, home + probe + chain)

    # Limit 1 in a second partition, with inserts two a cycle
    case.one(write(m.CSR_PROBE_LIMIT, 1))
    case.quiesce()
    bucket = 0x3A2
    home = fill(case, bucket, 4)
    probe = fill(case, bucket + 1, 4)
    chain = case.keys_of(bucket, 6)
    case.stream([insert(k, case.value()) for k in chain])
    case.quiesce()
    verify(case, home + probe + chain)
    case.read_all_registers()
    return case


def case_config():
    case = Case("config", "Registers, counters, enables, errors and the disabled engine",
                watchdog=20000, seed=9)
    case.reset(20)
    case.read_all_registers()

    # Every register written and read back
    case.one(write(m.CSR_PROBE_LIMIT, 0xA5A5A5A7))
    case.quiesce()
    case.one(write(m.CSR_ENABLE, 0xFFFFFFFF), channel=1)
    case.quiesce()
    case.one(write(m.CSR_ACCEPTED, 0x80000000))
    case.quiesce()
    case.one(read(m.CSR_ACCEPTED), channel=1)
    case.quiesce()
    case.write_counters(0x5A000000)
    case.read_all_registers(channel=1)
    case.one(write(m.CSR_SEED, 0xC001D00D))
    case.quiesce()
    case.write_counters(0xFFFFFFFE, channel=1)
    case.read_all_registers()
    # Counters start just below the wrap, so that the traffic below carries
    # through every bit.
    case.write_counters(0xFFFFFFF8, step=False)
    case.one(write(m.CSR_ACCEPTED, 0xFFFFFF00), channel=1)
    case.quiesce()

    # Known traffic, counters read after it
    keys = []
    for bucket in (0x010, 0x011, 0x012, 0x013):
        keys += fill(case, bucket, 4)
    probe_keys = []
    for bucket in (0x010, 0x011, 0x012, 0x013):
        probe_keys += case.keys_of(bucket, 2)
    case.serial([insert(k, case.value()) for k in probe_keys])
    fill(case, 0x015, 4)
    fill(case, 0x016, 4)
    pool_keys = case.keys_of(0x015, 6)
    case.serial([insert(k, case.value()) for k in pool_keys])
    verify(case, keys + probe_keys + pool_keys)
    case.serial([lookup(k) for k in case.keys_of(0x015, 2) + case.keys_of(0x012, 2)])
    case.read_all_registers(channel=1)

    # Ring off, overflow off, counters off
    for enable in (0xD, 0xB, 0x7, 0xF):
        case.one(write(m.CSR_ENABLE, enable | 0x30))
        case.quiesce()
        fresh = case.keys_of(0x015, 1) + case.keys_of(0x011, 1)
        case.serial([lookup(k) for k in probe_keys[:2] + pool_keys[:2] + fresh])
        case.serial([insert(k, case.value()) for k in fresh + pool_keys[4:5]])
        case.read_all_registers(channel=enable & 1)

    # Unknown opcodes and unmapped addresses change nothing
    for opcode in (0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15):
        case.pair(raw(opcode, keys[opcode % len(keys)], 0xFFFFFFFF), raw(opcode, m.CSR_CLEAR, 0))
    case.quiesce()
    unmapped = [0x018, 0x001, 0x002, 0x003, 0x006, 0x00D, 0x0FC, 0x0FF, 0x1FC, 0x200, 0x204, 0x300,
                0x800, 0xFFF, 0x1000, 0x1008, 0x80000000, 0x00100004, 0x1100]

    # Each partition window beyond its six counters
    for bank in range(m.BANKS):
        unmapped += [m.bank_counter_address(bank, word) for word in (6, 7, 8, 11, 15)]

    for address in unmapped:
        case.pair(read(address), write(address, 0x0))
        case.pair(write(address, 0xFFFFFFFF), None)
    case.quiesce()
    case.read_all_registers()
    verify(case, keys[:8])

    # Disabled engine: inserts and lookups change nothing, registers still work
    for enable in (0x8, 0x0, 0xE):
        case.one(write(m.CSR_ENABLE, enable), channel=1)
        case.quiesce()
        fresh = case.keys_of(0x020, 2)
        case.stream([insert(fresh[0], 1), lookup(keys[0]), insert(keys[1], 2), lookup(fresh[0]),
                     read(m.CSR_ENABLE), write(m.CSR_PROBE_LIMIT, 6)])
        case.quiesce()
        case.read_all_registers()
        case.one(write(m.CSR_ENABLE, 0xF))
        case.quiesce()
        verify(case, fresh + keys[:2])

    # Counters wrap
    case.one(write(m.CSR_ACCEPTED, 0xFFFFFFFE), channel=1)
    case.quiesce()
    case.one(write(m.bank_counter_address(1, m.LOOKUPS), 0xFFFFFFFF))
    case.quiesce()
    case.serial([lookup(case.key_of(0x021))])
    case.read_all_registers(channel=1)

    accepted_order(case)
    return case


def case_backpressure():
    case = Case("backpressure", "Response back-pressure: random, long, and on one channel",
                watchdog=30000, seed=10)
    case.reset(20)
    keys = [case.finder().fresh() for _ in range(900)]
    stored = []

    case.backpressure(0, 0, 50)
    requests = []
    for key in keys[:400]:
        requests.append(insert(key, case.value()))
        if stored and case.random.getrandbits(1):
            requests.append(lookup(stored[case.random.randrange(len(stored))]))
        stored.append(key)
    case.mixed(requests[:300])
    case.stream(requests[300:])
    case.quiesce()

    case.backpressure(400, 400, 0)
    case.stream([insert(k, case.value()) for k in keys[400:600]] + [lookup(k) for k in keys[:100]])
    case.quiesce()

    case.backpressure(500, 0, 0)
    case.stream([lookup(k) for k in keys[100:300]])
    case.quiesce()
    case.backpressure(0, 500, 0)
    case.stream([insert(k, case.value()) for k in keys[600:800]])
    case.quiesce()

    case.backpressure(0, 0, 80)
    case.stream([lookup(k) for k in keys[700:900]] + [insert(k, case.value()) for k in keys[800:900]])
    case.quiesce()
    case.backpressure(0, 0, 0)
    case.forget()
    verify(case, keys)

    # Every kind of request mixed, with gaps, single channels and random
    # back-pressure. Only registers that no request in flight changes are read.
    case.one(write(m.CSR_PROBE_LIMIT, 6))
    case.quiesce()
    case.backpressure(0, 0, 30)
    universe = keys[:200] + [case.finder().fresh() for _ in range(200)]
    requests = []
    for _ in range(1200):
        choice = case.random.randrange(20)
        key = universe[case.random.randrange(len(universe))]
        if choice < 8:
            requests.append(insert(key, case.value()))
        elif choice < 16:
            requests.append(lookup(key))
        elif choice == 16:
            requests.append(read(case.random.choice([m.CSR_SEED, m.CSR_PROBE_LIMIT, m.CSR_ENABLE, m.CSR_CLEAR])))
        elif choice == 17:
            requests.append(raw(case.random.choice([0, 5, 9, 15]), key, case.value()))
        elif choice == 18:
            requests.append(read(case.random.choice([0x018, 0x1000 | m.CSR_SEED, 0x17C])))
        else:
            requests.append(write(case.random.choice([0x024, 0x2000, 0x101]), case.value()))
    results = case.mixed(requests)
    check_no_full(results, case.name)
    case.quiesce()
    case.backpressure(0, 0, 0)
    verify(case, universe)
    case.read_all_registers()
    return case


def accepted_order(case):
    """ACCEPTED writes and reads at short gaps, behind stalls and barriers."""
    bases = [1000, 0xFFFFFFF0, 5000, 0x7FFFFFF0]
    values = [5000, 0xFFFFFFFF, 0xFFFFFFFE, 0x7FFFFFFF, 1000, 0xFFFFFFFD]
    number = 0

    # Every scenario starts from a written count, so that a count lost in
    # one scenario cannot hide an extra count in the next.
    def begin():
        nonlocal number
        case.one(write(m.CSR_ACCEPTED, bases[number % len(bases)]), channel=number & 1)
        case.quiesce()
        number += 1
        return values[number % len(values)]

    def tally(channel=0):
        case.quiesce()
        case.one(read(m.CSR_ACCEPTED), channel=channel)
        case.quiesce()

    stored = [case.finder().fresh() for _ in range(24)]
    fresh = [case.finder().fresh() for _ in range(40)]
    case.stream([insert(k, case.value()) for k in stored])
    case.quiesce()

    # Write then read, gaps 0 to 5
    for gap in range(6):
        if gap == 0:
            placements = [(0, 1), (1, 0)]
        else:
            placements = [(0, 1), (1, 0), (0, 0), (1, 1)]
        for write_channel, read_channel in placements:
            data = begin()
            if gap == 0 and write_channel == 0:
                case.pair(write(m.CSR_ACCEPTED, data), read(m.CSR_ACCEPTED))
                written, reader = case.index - 2, case.index - 1
            elif gap == 0:
                case.pair(read(m.CSR_ACCEPTED), write(m.CSR_ACCEPTED, data))
                written, reader = case.index - 1, case.index - 2
            else:
                case.one(write(m.CSR_ACCEPTED, data), channel=write_channel)
                written = case.index - 1
                case.idle(gap - 1)
                case.one(read(m.CSR_ACCEPTED), channel=read_channel)
                reader = case.index - 1
            case.gap(reader, written, gap)
            tally(channel=1 - read_channel)

    # Back-to-back writes and reads
    data = begin()
    case.pair(write(m.CSR_ACCEPTED, data), read(m.CSR_ACCEPTED))
    case.pair(write(m.CSR_ACCEPTED, data ^ 0x80000000), read(m.CSR_ACCEPTED))
    case.pair(read(m.CSR_ACCEPTED), write(m.CSR_ACCEPTED, data ^ 0x00010000))
    case.pair(read(m.CSR_ACCEPTED), read(m.CSR_ACCEPTED))
    tally()

    # Traffic between write and read
    data = begin()
    case.one(write(m.CSR_ACCEPTED, data))
    case.pair(lookup(stored[0]), insert(fresh[0], case.value()))
    case.one(read(m.CSR_ACCEPTED), channel=1)
    tally()

    data = begin()
    case.pair(write(m.CSR_ACCEPTED, data), insert(fresh[1], case.value()))
    case.pair(lookup(stored[1]), read(m.CSR_ACCEPTED))
    tally(channel=1)

    data = begin()
    case.pair(lookup(stored[2]), write(m.CSR_ACCEPTED, data))
    case.pair(insert(fresh[2], case.value()), lookup(fresh[1]))
    case.one(read(m.CSR_ACCEPTED))
    tally()

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data), channel=1)
    case.one(insert(fresh[3], case.value()))
    case.one(raw(9, stored[3], 0), channel=1)
    case.pair(read(0x018), read(m.CSR_ACCEPTED))
    tally()

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data))
    case.pair(read(m.bank_counter_address(2, m.LOOKUPS)), lookup(stored[4]))
    case.idle(1)
    case.one(read(m.CSR_ACCEPTED))
    case.stream([lookup(stored[5]), insert(fresh[4], case.value()), read(m.CSR_POOL_ALLOCS), lookup(fresh[9])])
    case.one(read(m.CSR_ACCEPTED), channel=1)
    tally()

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data), channel=1)
    case.stream([insert(k, case.value()) for k in fresh[5:9]] + [lookup(k) for k in stored[6:10]])
    case.one(read(m.CSR_ACCEPTED))
    tally(channel=1)

    # Write behind a configuration read
    for gap in range(1, 7):
        data = begin()
        case.one(read(m.CSR_SEED), channel=gap & 1)
        case.one(write(m.CSR_ACCEPTED, data), channel=gap & 1)
        case.idle(gap - 1)
        case.one(read(m.CSR_ACCEPTED), channel=1 - (gap & 1))
        tally()

    data = begin()
    case.pair(read(m.CSR_SEED), read(m.CSR_PROBE_LIMIT))
    case.pair(write(m.CSR_ACCEPTED, data), lookup(stored[10]))
    case.pair(insert(fresh[10], case.value()), read(m.CSR_ACCEPTED))
    tally()

    # Back-pressure behind configuration answers
    data = begin()
    case.backpressure(40, 40, 0)
    case.stream([read(m.CSR_SEED), read(m.CSR_PROBE_LIMIT), read(m.CSR_ENABLE), read(m.CSR_CLEAR),
                 read(m.CSR_POOL_ALLOCS), read(m.CSR_SEED)])
    case.one(write(m.CSR_ACCEPTED, data))
    case.pair(lookup(stored[11]), insert(fresh[11], case.value()))
    case.pair(read(m.CSR_ACCEPTED), lookup(stored[12]))
    case.stream([insert(k, case.value()) for k in fresh[12:16]])
    case.one(read(m.CSR_ACCEPTED), channel=1)
    case.quiesce()
    case.backpressure(0, 0, 0)
    tally()

    # Back-pressure behind partition traffic
    data = begin()
    case.backpressure(60, 60, 0)
    case.stream([lookup(k) for k in stored[:20]])
    case.pair(insert(fresh[16], case.value()), write(m.CSR_ACCEPTED, data))
    case.pair(read(m.CSR_ACCEPTED), insert(fresh[17], case.value()))
    case.stream([lookup(k) for k in fresh[16:20]])
    case.one(read(m.CSR_ACCEPTED))
    case.quiesce()
    case.backpressure(0, 0, 0)
    tally(channel=1)

    # Random back-pressure
    case.backpressure(0, 0, 50)
    for step in range(8):
        data = begin()
        case.one(write(m.CSR_ACCEPTED, data), channel=step & 1)
        case.idle(step % 3)
        case.pair(lookup(stored[step]), read(m.CSR_ACCEPTED))
        case.one(insert(fresh[20 + step], case.value()), channel=step & 1)
        case.one(read(m.CSR_ACCEPTED), channel=(step >> 1) & 1)
        tally(channel=step & 1)
    case.backpressure(0, 0, 0)

    # Counters off
    case.one(write(m.CSR_ENABLE, 0x7))
    case.quiesce()
    data = begin()
    case.one(write(m.CSR_ACCEPTED, data))
    case.one(read(m.CSR_ACCEPTED), channel=1)
    tally()

    data = begin()
    case.pair(write(m.CSR_ACCEPTED, data), read(m.CSR_ACCEPTED))
    tally(channel=1)

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data), channel=1)
    case.pair(lookup(stored[13]), insert(fresh[28], case.value()))
    case.one(read(m.CSR_ACCEPTED))
    tally()

    case.one(write(m.CSR_ENABLE, 0xF), channel=1)
    case.quiesce()
    tally()

    # Barriers between write and read
    data = begin()
    case.one(write(m.CSR_ACCEPTED, data))
    case.one(write(m.CSR_CLEAR, 0), channel=1)
    case.one(read(m.CSR_ACCEPTED))
    tally()

    data = begin()
    case.pair(write(m.CSR_ACCEPTED, data), write(m.CSR_CLEAR, 0))
    case.pair(read(m.CSR_ACCEPTED), lookup(stored[14]))
    tally(channel=1)

    data = begin()
    case.pair(write(m.CSR_CLEAR, 0), write(m.CSR_ACCEPTED, data))
    case.one(read(m.CSR_ACCEPTED))
    tally()

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data), channel=1)
    case.one(write(m.CSR_SEED, 0x3C3C0F0F))
    case.pair(insert(case.finder().fresh(), case.value()), read(m.CSR_ACCEPTED))
    tally()

    data = begin()
    case.one(write(m.CSR_ACCEPTED, data))
    case.idle(1)
    case.pair(lookup(stored[15]), write(m.CSR_SEED, 0))
    case.one(read(m.CSR_ACCEPTED), channel=1)
    tally()
    case.read_all_registers()


CASES = [case_workload, case_latency, case_hot_bucket, case_reset, case_order, case_overflow,
         case_barrier, case_pool, case_probe_limit, case_config, case_backpressure, case_ring_wait]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(folder, exist_ok=True)
    for build in CASES:
        case = build()
        path = case.save(folder)
        statuses = ", ".join(f"{m.STATUS_NAMES[s]} {n}" for s, n in sorted(case.counts.items()))
        print(f"{path}: {case.index} requests ({statuses})")


if __name__ == "__main__":
    main()
