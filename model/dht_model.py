# =============================================================================
# dht_model.py : reference model of the COIBA-DHT engine
# =============================================================================

"""Reference model of dht_engine, applied one request at a time in acceptance order."""

MASK32 = 0xFFFFFFFF

# -----------------------------------------------------------------------------
# Geometry and codes
# -----------------------------------------------------------------------------
BANKS           = 4
BUCKETS         = 2048
POOL_BUCKETS    = 512
SLOTS           = 4
VALUE_MASK      = (1 << 27) - 1
HASH_MULTIPLIER = 0x9E3779B1

OPC_LOOKUP    = 1
OPC_INSERT    = 2
OPC_CFG_READ  = 3
OPC_CFG_WRITE = 4

STORED   = 0
UPDATED  = 1
HIT      = 2
MISS     = 3
FULL     = 4
DISABLED = 5
ERROR    = 6
CFG      = 7

STATUS_NAMES = ["STORED", "UPDATED", "HIT", "MISS", "FULL", "DISABLED", "ERROR", "CFG"]

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
CSR_SEED        = 0x000
CSR_PROBE_LIMIT = 0x004
CSR_ENABLE      = 0x008
CSR_CLEAR       = 0x00C
CSR_ACCEPTED    = 0x010
CSR_POOL_ALLOCS = 0x014
CSR_BANK_BASE   = 0x100
CSR_BANK_STRIDE = 0x40

LOOKUPS            = 0
INSERTS            = 1
HITS               = 2
PROBES             = 3
POOL_VISITS        = 4
FULLS              = 5
BANK_COUNTER_NAMES = ["LOOKUPS", "INSERTS", "HITS", "PROBES", "POOL_VISITS", "FULLS"]

ENABLE_ENGINE   = 1
ENABLE_RING     = 2
ENABLE_OVERFLOW = 4
ENABLE_COUNTERS = 8

SEED_RESET        = 0x00000000
PROBE_LIMIT_RESET = 4
ENABLE_RESET      = 0xF


def bank_counter_address(bank, counter):
    return CSR_BANK_BASE + CSR_BANK_STRIDE * bank + 4 * counter


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------
def bucket_index(key, seed):
    x = (key ^ seed) & MASK32
    x = x ^ (x >> 16)
    m = (x * HASH_MULTIPLIER) & MASK32
    return m >> 21


def bank_of(index):
    return index & 3


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------
def pack_request(opcode, source, tag, key, data, reserved=0):
    return ((opcode & 0xF) << 124) | ((source & 0xFFF) << 112) | ((tag & 0xFFFF) << 96) \
        | ((key & MASK32) << 64) | ((reserved & MASK32) << 32) | (data & MASK32)


# -----------------------------------------------------------------------------
# Buckets
# -----------------------------------------------------------------------------
class Bucket:
    __slots__ = ("slots", "pointer")

    def __init__(self):
        self.slots = [None] * SLOTS
        self.pointer = None

    def find(self, key):
        for i, slot in enumerate(self.slots):
            if slot is not None and slot[0] == key:
                return i
        return None

    def free_slot(self):
        for i, slot in enumerate(self.slots):
            if slot is None:
                return i
        return None


class Result:
    """Status and data of one response, and whether the request was a barrier."""

    __slots__ = ("status", "data", "barrier")

    def __init__(self, status, data=0, barrier=False):
        self.status = status
        self.data = data
        self.barrier = barrier


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------
class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.seed = SEED_RESET
        self.probe_limit = PROBE_LIMIT_RESET
        self.enable = ENABLE_RESET
        self.accepted = 0
        self.pool_allocs = 0
        self.bank_counters = [[0] * 6 for _ in range(BANKS)]
        self.table = [Bucket() for _ in range(BUCKETS)]
        self.pool = [Bucket() for _ in range(POOL_BUCKETS)]
        self.pool_free = [True] * POOL_BUCKETS

    def sweep(self):
        self.table = [Bucket() for _ in range(BUCKETS)]
        self.pool_free = [True] * POOL_BUCKETS

    # Counters ---------------------------------------------------------------
    def counting(self):
        return bool(self.enable & ENABLE_COUNTERS)

    def count_bank(self, bank, counter):
        if self.counting() and self.bank_counters[bank][counter] is not None:
            self.bank_counters[bank][counter] = (self.bank_counters[bank][counter] + 1) & MASK32

    def count_pool_alloc(self):
        if self.counting() and self.pool_allocs is not None:
            self.pool_allocs = (self.pool_allocs + 1) & MASK32

    def forget_counters(self, names=("HITS", "PROBES", "POOL_VISITS", "FULLS", "POOL_ALLOCS")):
        """Mark counters unknown after traffic whose order is free."""
        for name in names:
            if name == "POOL_ALLOCS":
                self.pool_allocs = None
            elif name == "ACCEPTED":
                self.accepted = None
            else:
                index = BANK_COUNTER_NAMES.index(name)
                for bank in range(BANKS):
                    self.bank_counters[bank][index] = None

    # Table walk -------------------------------------------------------------
    def allocate(self):
        for index, free in enumerate(self.pool_free):
            if free:
                self.pool_free[index] = False
                return index
        return None

    def insert(self, key, value):
        home = bucket_index(key, self.seed)
        home_bank = bank_of(home)
        self.count_bank(home_bank, INSERTS)
        bucket = self.table[home]
        slot = bucket.find(key)
        if slot is not None:
            bucket.slots[slot] = (key, value)
            self.count_bank(home_bank, HITS)
            return Result(UPDATED)
        slot = bucket.free_slot()
        if slot is not None:
            bucket.slots[slot] = (key, value)
            return Result(STORED)
        if not self.enable & ENABLE_RING:
            self.count_bank(home_bank, FULLS)
            return Result(FULL)

        self.count_bank(home_bank, PROBES)
        probe = (home + 1) % BUCKETS
        probe_bank = bank_of(probe)
        bucket = self.table[probe]
        slot = bucket.find(key)
        if slot is not None:
            bucket.slots[slot] = (key, value)
            self.count_bank(probe_bank, HITS)
            return Result(UPDATED)
        slot = bucket.free_slot()
        if slot is not None:
            bucket.slots[slot] = (key, value)
            return Result(STORED)
        if not self.enable & ENABLE_OVERFLOW:
            self.count_bank(probe_bank, FULLS)
            return Result(FULL)

        # Pool chain of the probe bucket
        last = bucket
        visits = 0
        node = bucket.pointer
        while node is not None:
            if visits == self.probe_limit:
                self.count_bank(probe_bank, FULLS)
                return Result(FULL)
            visits += 1
            self.count_bank(probe_bank, POOL_VISITS)
            pool_bucket = self.pool[node]
            slot = pool_bucket.find(key)
            if slot is not None:
                pool_bucket.slots[slot] = (key, value)
                self.count_bank(probe_bank, HITS)
                return Result(UPDATED)
            slot = pool_bucket.free_slot()
            if slot is not None:
                pool_bucket.slots[slot] = (key, value)
                return Result(STORED)
            last = pool_bucket
            node = pool_bucket.pointer

        # The new bucket must stay within the reach of a lookup, so a chain
        # that already holds PROBE_LIMIT buckets takes no more.
        if visits >= self.probe_limit:
            self.count_bank(probe_bank, FULLS)
            return Result(FULL)
        node = self.allocate()
        if node is None:
            self.count_bank(probe_bank, FULLS)
            return Result(FULL)
        self.count_pool_alloc()
        fresh = Bucket()
        fresh.slots[0] = (key, value)
        self.pool[node] = fresh
        last.pointer = node
        return Result(STORED)

    def lookup(self, key):
        home = bucket_index(key, self.seed)
        home_bank = bank_of(home)
        self.count_bank(home_bank, LOOKUPS)
        bucket = self.table[home]
        slot = bucket.find(key)
        if slot is not None:
            self.count_bank(home_bank, HITS)
            return Result(HIT, bucket.slots[slot][1])
        if bucket.free_slot() is not None or not self.enable & ENABLE_RING:
            return Result(MISS)

        self.count_bank(home_bank, PROBES)
        probe = (home + 1) % BUCKETS
        probe_bank = bank_of(probe)
        bucket = self.table[probe]
        slot = bucket.find(key)
        if slot is not None:
            self.count_bank(probe_bank, HITS)
            return Result(HIT, bucket.slots[slot][1])
        if bucket.free_slot() is not None or not self.enable & ENABLE_OVERFLOW:
            return Result(MISS)

        visits = 0
        node = bucket.pointer
        while node is not None:
            if visits == self.probe_limit:
                return Result(MISS)
            visits += 1
            self.count_bank(probe_bank, POOL_VISITS)
            pool_bucket = self.pool[node]
            slot = pool_bucket.find(key)
            if slot is not None:
                self.count_bank(probe_bank, HITS)
                return Result(HIT, pool_bucket.slots[slot][1])
            if pool_bucket.free_slot() is not None:
                return Result(MISS)
            node = pool_bucket.pointer
        return Result(MISS)

    # Configuration ----------------------------------------------------------
    def decode(self, address):
        """Register of an address, as ("top", offset) or ("bank", bank, counter)."""
        if address >> 12:
            return None
        if address in (CSR_SEED, CSR_PROBE_LIMIT, CSR_ENABLE, CSR_CLEAR, CSR_ACCEPTED, CSR_POOL_ALLOCS):
            return ("top", address)
        offset = address - CSR_BANK_BASE
        if 0 <= offset < BANKS * CSR_BANK_STRIDE:
            bank, register = divmod(offset, CSR_BANK_STRIDE)
            if register % 4 == 0 and register // 4 < 6:
                return ("bank", bank, register // 4)
        return None

    def config_read(self, address):
        register = self.decode(address)
        if register is None:
            return Result(ERROR)
        if register[0] == "bank":
            return Result(CFG, self.bank_counters[register[1]][register[2]])
        value = {
            CSR_SEED: self.seed,
            CSR_PROBE_LIMIT: self.probe_limit,
            CSR_ENABLE: self.enable,
            CSR_CLEAR: 0,
            CSR_ACCEPTED: self.accepted,
            CSR_POOL_ALLOCS: self.pool_allocs,
        }[register[1]]
        return Result(CFG, value)

    def config_write(self, address, data):
        register = self.decode(address)
        if register is None:
            return Result(ERROR)
        if register[0] == "bank":
            self.bank_counters[register[1]][register[2]] = data & MASK32
            return Result(CFG)
        offset = register[1]
        if offset == CSR_SEED:
            self.sweep()
            self.seed = data & MASK32
            return Result(CFG, barrier=True)
        if offset == CSR_CLEAR:
            self.sweep()
            return Result(CFG, barrier=True)
        if offset == CSR_PROBE_LIMIT:
            self.probe_limit = data & 0xF
        elif offset == CSR_ENABLE:
            self.enable = data & 0xF
        elif offset == CSR_ACCEPTED:
            self.accepted = data & MASK32
        elif offset == CSR_POOL_ALLOCS:
            self.pool_allocs = data & MASK32
        return Result(CFG)

    # Requests ---------------------------------------------------------------
    def access(self, opcode, key, data):
        """Apply one accepted request and return its Result.

        A Result whose data is None carries a counter that is unknown."""
        if self.counting() and self.accepted is not None:
            self.accepted = (self.accepted + 1) & MASK32
        if opcode == OPC_LOOKUP or opcode == OPC_INSERT:
            if not self.enable & ENABLE_ENGINE:
                return Result(DISABLED)
            if opcode == OPC_LOOKUP:
                return self.lookup(key)
            return self.insert(key, data & VALUE_MASK)
        if opcode == OPC_CFG_READ:
            return self.config_read(key)
        if opcode == OPC_CFG_WRITE:
            return self.config_write(key, data)
        return Result(ERROR)

# -----------------------------------------------------------------------------
# Keys by bucket
# -----------------------------------------------------------------------------
class KeyFinder:
    """Draws distinct keys that hash into chosen buckets under a seed."""

    def __init__(self, seed=0, salt=0x51ED270B):
        self.seed = seed
        self.state = salt & MASK32 or 1
        self.used = set()
        self.by_bucket = {}

    def next_random(self):
        # xorshift32
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def fresh(self):
        while True:
            key = self.next_random()
            if key not in self.used:
                self.used.add(key)
                return key

    def keys(self, bucket, count):
        found = self.by_bucket.setdefault(bucket, [])
        while len(found) < count:
            key = self.next_random()
            if key in self.used:
                continue
            index = bucket_index(key, self.seed)
            self.by_bucket.setdefault(index, [])
            if len(self.by_bucket[index]) < 64 or index == bucket:
                self.by_bucket[index].append(key)
        taken = found[:count]
        del found[:count]
        for key in taken:
            self.used.add(key)
        return taken
