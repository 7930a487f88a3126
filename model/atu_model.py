#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

# PAGE SIZES
COVERED_BITS = (0, 4, 9, 18)
SIZE_4K, SIZE_64K, SIZE_2M, SIZE_1G = 0, 1, 2, 3

# STATUS CODES
OK, RELEASED, FAULT, DENIED, FABRIC, DATA, PROTOCOL, STALE = range(8)

# INVALIDATION KINDS
KIND_PAGE, KIND_CONTEXT, KIND_PARTITION, KIND_ALL = range(4)

ADDRESS_MASK = (1 << 45) - 1
VPAGE_MASK = (1 << 52) - 1
RPAGE_MASK = (1 << 40) - 1

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/atu_model.py generate"


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def covered_mask(size):
    return (1 << COVERED_BITS[size]) - 1


def partition_of(context):
    return context >> 9


# HASHES

def fold(value, width, piece):
    result = 0
    for lsb in range(0, width, piece):
        result ^= bits(value, min(lsb + piece, width) - 1, lsb)
    return result


def fold8(context, vpage):
    return fold((context << 52) | vpage, 68, 8)


def fold18(context, vpage):
    return fold((context << 52) | vpage, 68, 18)


def walk_hash(context, vpage, base_size, table_size, seed):
    key = vpage >> COVERED_BITS[base_size]
    x = (context << 52) | key
    mask = (1 << table_size) - 1
    primary = (bits(x, 31, 0) ^ bits(x, 63, 32) ^ bits(x, 67, 64) ^ seed) & mask
    secondary = ~primary & mask
    return primary, secondary


# COVERAGE

def covers(page, size, vpage):
    return (page >> COVERED_BITS[size]) == (vpage >> COVERED_BITS[size])


def overlap(vpage_a, size_a, vpage_b, size_b):
    shift = COVERED_BITS[max(size_a, size_b)]
    return (vpage_a >> shift) == (vpage_b >> shift)


def invalidation_covers(kind, size, context, vpage, held_context, held_vpage, held_size):
    if kind == KIND_ALL:
        return True
    if kind == KIND_PARTITION:
        return partition_of(context) == partition_of(held_context)
    if held_context != context:
        return False
    if kind == KIND_CONTEXT:
        return True
    return overlap(vpage, size, held_vpage, held_size)


# ENCODINGS

def encode_pte(valid, secondary, size, context, vpage, rpage, perm, attr, reserved=0):
    return (valid | secondary << 1 | size << 2 | context << 4 | (vpage & VPAGE_MASK) << 20
            | (rpage & RPAGE_MASK) << 72 | perm << 112 | attr << 115 | reserved << 122)


def decode_pte(entry):
    return {
        "valid": bits(entry, 0, 0),
        "secondary": bits(entry, 1, 1),
        "size": bits(entry, 3, 2),
        "context": bits(entry, 19, 4),
        "vpage": bits(entry, 71, 20),
        "rpage": bits(entry, 111, 72),
        "perm": bits(entry, 114, 112),
        "attr": bits(entry, 121, 115),
    }


def encode_partition(valid, base_size, table_size, base, seed, reserved=0):
    return valid | base_size << 1 | table_size << 3 | (base & ADDRESS_MASK) << 8 | seed << 53 | reserved << 85


def decode_partition(entry):
    return {
        "valid": bits(entry, 0, 0),
        "base_size": bits(entry, 2, 1),
        "table_size": bits(entry, 7, 3),
        "base": bits(entry, 52, 8),
        "seed": bits(entry, 84, 53),
    }


# MEMORY AND WALK

class Memory:
    def __init__(self):
        self.blocks = {}

    def entry(self, block, index):
        return bits(self.blocks.get(block, 0), 128 * index + 127, 128 * index)

    def write_entry(self, block, index, value):
        group = self.blocks.get(block, 0)
        group &= ~(((1 << 128) - 1) << (128 * index))
        self.blocks[block] = group | value << (128 * index)


class Result:
    def __init__(self, status, reads, pte=None, location=None, vpage=0):
        self.status = status
        self.reads = reads
        self.location = location
        self.size = self.perm = self.attr = self.rpage = 0
        if pte is not None:
            self.size = pte["size"]
            self.perm = pte["perm"]
            self.attr = pte["attr"]
            mask = covered_mask(self.size)
            self.rpage = (pte["rpage"] & ~mask & RPAGE_MASK) | (vpage & mask)


def translate(memory, ptbase, context, vpage):
    """The walk of one lookup, as the specification orders its reads."""
    partition = partition_of(context)
    table_block = (ptbase + partition // 8) & ADDRESS_MASK
    reads = [table_block]
    table = decode_partition(memory.entry(table_block, partition % 8))
    if not table["valid"]:
        return Result(FAULT, reads)
    primary, secondary = walk_hash(context, vpage, table["base_size"], table["table_size"], table["seed"])
    for hash_select, group in ((0, primary), (1, secondary)):
        block = (table["base"] + group) & ADDRESS_MASK
        reads.append(block)
        for index in range(8):
            pte = decode_pte(memory.entry(block, index))
            if (pte["valid"] and pte["secondary"] == hash_select and pte["context"] == context
                    and covers(pte["vpage"], pte["size"], vpage)):
                return Result(OK, reads, pte, (block, index), vpage)
    return Result(FAULT, reads)


def checkout_status(result, access):
    if result.status != OK:
        return result.status
    return OK if result.perm >> access & 1 else DENIED


# PAGE TABLE BUILDER

class Partition:
    def __init__(self, number, base_size, table_size, base, seed):
        self.number = number
        self.base_size = base_size
        self.table_size = table_size
        self.base = base
        self.seed = seed

    def groups(self, context, vpage):
        return walk_hash(context, vpage, self.base_size, self.table_size, self.seed)

    def block(self, group):
        return (self.base + group) & ADDRESS_MASK

    def region(self):
        return self.base, self.table_size


class Builder:
    def __init__(self, rng, ptbase):
        self.rng = rng
        self.ptbase = ptbase
        self.memory = Memory()
        self.used = {}
        self.records = []
        self.pte_ids = {}
        self.partitions = {}
        self.lookups = []
        self.taken_pages = set()
        self.reserved_blocks = set()

    # partitions

    def add_partition(self, number, base_size, table_size, base, valid=1, install=True):
        seed = self.rng.getrandbits(32)
        partition = Partition(number, base_size, table_size, base, seed)
        entry = encode_partition(valid, base_size, table_size, base, seed, self.rng.getrandbits(43))
        if install:
            self.partitions[number] = partition
            self.place_partition_entry(number, entry, kind=1)
        return partition, entry

    def place_partition_entry(self, number, entry, kind):
        block = (self.ptbase + number // 8) & ADDRESS_MASK
        index = number % 8
        if kind == 1:
            self.memory.write_entry(block, index, entry)
        self.records.append((kind, block, index, entry))

    # entries

    def free_index(self, block):
        used = self.used.setdefault(block, set())
        for index in range(8):
            if index not in used:
                return index
        return None

    def place(self, block, entry, index=None):
        if index is None:
            index = self.free_index(block)
        assert index is not None and index not in self.used.setdefault(block, set())
        self.used[block].add(index)
        self.memory.write_entry(block, index, entry)
        self.pte_ids[(block, index)] = len(self.records)
        self.records.append((0, block, index, entry))
        return index

    def new_page(self, partition, context, vpage, size, rpage=None, perm=7, attr=None, secondary=False):
        """Installs a page at its primary group, or at its secondary group when asked or when the primary is full."""
        if rpage is None:
            rpage = self.rng.getrandbits(40)
        if attr is None:
            attr = self.rng.getrandbits(7)
        primary, alternate = partition.groups(context, vpage)
        hash_select = 1 if secondary else 0
        block = partition.block(alternate if secondary else primary)
        if self.free_index(block) is None and not secondary:
            hash_select = 1
            block = partition.block(alternate)
        field_vpage = (vpage & ~covered_mask(size)) | (self.rng.getrandbits(52) & covered_mask(size))
        field_rpage = (rpage & ~covered_mask(size)) | (self.rng.getrandbits(40) & covered_mask(size))
        entry = encode_pte(1, hash_select, size, context, field_vpage, field_rpage, perm, attr,
                           self.rng.getrandbits(6))
        self.place(block, entry)
        self.taken_pages.add((context, vpage >> COVERED_BITS[size], size))

    def free_vpage(self, context, size=SIZE_4K, target_set=None, partition=None, avoid_blocks=True):
        """A page number not used yet, optionally whose first fragment falls in a given cache set."""
        for _ in range(100000):
            vpage = self.rng.getrandbits(52) & ~covered_mask(size)
            if target_set is not None:
                vpage ^= (fold8(context, vpage) ^ target_set) << COVERED_BITS[size] & 0xff << COVERED_BITS[size]
                if fold8(context, vpage) != target_set:
                    continue
            if any((context, vpage >> COVERED_BITS[s], s) in self.taken_pages for s in range(4)):
                continue
            if partition is not None and avoid_blocks:
                primary, secondary = partition.groups(context, vpage)
                if partition.block(primary) in self.reserved_blocks or partition.block(secondary) in self.reserved_blocks:
                    continue
            self.taken_pages.add((context, vpage >> COVERED_BITS[size], size))
            return vpage
        raise RuntimeError("no free page found")

    # lookups

    def lookup(self, group, context, vpage, aux=0, memory=None):
        memory = memory or self.memory
        result = translate(memory, self.ptbase, context, vpage)
        record = {
            "group": group,
            "aux": aux,
            "pte": 0xffff,
            "context": context,
            "vpage": vpage,
            "set": fold8(context, vpage),
            "status": result.status,
            "size": result.size,
            "perm": result.perm,
            "attr": result.attr,
            "rpage": result.rpage,
            "primary": result.reads[1] if len(result.reads) > 1 else 0,
            "secondary": result.reads[2] if len(result.reads) > 2 else 0,
            "reads": len(result.reads),
        }
        if result.location is not None:
            record["pte"] = self.pte_ids[result.location]
        self.lookups.append(record)
        return record


# VECTOR FILES

LOOKUP_FIELDS = (
    ("group", 8), ("aux", 16), ("pte", 16), ("context", 16), ("vpage", 52), ("set", 8),
    ("status", 3), ("size", 2), ("perm", 3), ("attr", 7), ("rpage", 40),
    ("primary", 45), ("secondary", 45), ("reads", 2), ("spare", 25),
)

PAGE_FIELDS = (("kind", 8), ("index", 8), ("block", 48), ("entry", 128))

CHECK_FIELDS = (
    ("kind", 8), ("inv_kind", 2), ("inv_size", 2), ("inv_context", 16), ("inv_vpage", 52),
    ("held_context", 16), ("held_vpage", 52), ("held_size", 2), ("expected", 1), ("spare", 105),
)


def pack(fields, record):
    value = 0
    for name, width in fields:
        field = record.get(name, 0)
        assert 0 <= field < 1 << width, (name, field)
        value = value << width | field
    return value


def write_hex(path, fields, records, title):
    width = sum(width for _, width in fields)
    digits = (width + 3) // 4
    lines = [f"// Generated by {COMMAND}; do not edit.", f"// {title}"]
    lines += [format(pack(fields, record), f"0{digits}x") for record in records]
    path.write_text("\n".join(lines) + "\n")


# GROUP CODES (the testbench uses the same numbers)
GROUP_WORKING_SET = 1
GROUP_FRESH = 2
GROUP_POOL = 3
GROUP_SAME_SET_A = 4
GROUP_SAME_SET_B = 5
GROUP_LARGE = 6
GROUP_SECONDARY = 7
GROUP_FAULT = 8
GROUP_FABRIC_ERROR = 9
GROUP_MOVED_OLD = 10
GROUP_MOVED_NEW = 11
GROUP_DIRECT = 12
GROUP_TABLE_ERROR = 13
GROUP_TWO_MATCHES = 14
GROUP_NEIGHBOURS = 15
GROUP_LARGE_TABLE = 16
GROUP_HUGE_SET = 17

# CONTEXTS AND PARTITIONS
PTBASE = 0x1A2B_3C4D_5E00 & ADDRESS_MASK
WORKING_CONTEXTS = (0x0210, 0x0211)
UNUSED_CONTEXT = 0x02FE
POOL_CONTEXTS = (0x0220, 0x0221)
DIRECT_CONTEXT = 0x0230
SAME_SET_CONTEXTS = (0x0231, 0x0232)
LARGE_CONTEXT = 0x0440
HUGE_CONTEXT = 0x0C40
MOVED_CONTEXT = 0x0640
UNCONFIGURED_CONTEXT = 0x0A40
TABLE_ERROR_CONTEXT = 0x1240
SAME_SET_A = 0x5A
SAME_SET_B = 0xA5
HUGE_SET = 0x3C

# Partition 10 and the partitions whose numbers differ from it in one bit (2 is the large-page one)
NEIGHBOUR_PARTITIONS = (10, 11, 8, 14, 26, 42, 74)
NEIGHBOUR_BASE = 0x0000_0700_0000
NEIGHBOUR_PAGES = 4

# Tables of 2^20 and 2^24 groups, whose groups need the upper bits of the hash
LARGE_TABLES = ((12, 20, 0x0000_1000_0000), (13, 24, 0x0000_2000_0000))
LARGE_TABLE_PAGES = 12

WORKLOAD_UNITS = 8
WORKLOAD_PAGES_PER_SET = 3
WORKLOAD_FRESH = 1600


def unit_pairs():
    """Unit u of port p shares its working set with unit u of port p xor 1."""
    return [(unit, unit ^ 2) for unit in range(8) if unit & 2 == 0]


def build(seed):
    rng = random.Random(seed)
    builder = Builder(rng, PTBASE)

    # partitions: 1 and 2 carry most pages, 3 is moved, 5 is unconfigured,
    # 6 has a 1 GB base size and a table that wraps at the top of the address space
    main = builder.add_partition(1, SIZE_4K, 11, 0x0000_0200_0000)[0]
    large = builder.add_partition(2, SIZE_2M, 8, 0x0000_0300_0000)[0]
    moved_old = builder.add_partition(3, SIZE_4K, 6, 0x0000_0400_0000)[0]
    builder.add_partition(5, SIZE_4K, 4, 0x0000_0500_0000, valid=0)
    huge = builder.add_partition(6, SIZE_1G, 4, ADDRESS_MASK - 7)[0]
    table_error = builder.add_partition(9, SIZE_4K, 4, 0x0000_0600_0000)[0]
    moved_new, moved_entry = builder.add_partition(3, SIZE_4K, 7, 0x0000_0480_0000, install=False)
    regions = [main.region(), large.region(), moved_old.region(), huge.region(), table_error.region(),
               moved_new.region(), (0x0000_0500_0000, 4)]

    # groups kept for fabric errors only
    error_pages = []
    for _ in range(6):
        context = POOL_CONTEXTS[0]
        vpage = builder.free_vpage(context, partition=main)
        primary, secondary = main.groups(context, vpage)
        builder.reserved_blocks.update((main.block(primary), main.block(secondary)))
        error_pages.append(vpage)

    # workload working set: three pages in every set, 192 for each pair of units
    pairs = unit_pairs()
    working = []
    for cache_set in range(256):
        for slot in range(WORKLOAD_PAGES_PER_SET):
            context = WORKING_CONTEXTS[(cache_set + slot) % 2]
            vpage = builder.free_vpage(context, target_set=cache_set, partition=main)
            builder.new_page(main, context, vpage, SIZE_4K)
            working.append((context, vpage))
    for index, (context, vpage) in enumerate(working):
        unit_a, unit_b = pairs[index % len(pairs)]
        builder.lookup(GROUP_WORKING_SET, context, vpage, aux=unit_a << 4 | unit_b)

    # workload fresh pages, spread over the sets, each owned by one unit
    for index in range(WORKLOAD_FRESH):
        context = WORKING_CONTEXTS[index % 2]
        vpage = builder.free_vpage(context, target_set=(index * 37) % 256, partition=main)
        builder.new_page(main, context, vpage, SIZE_4K)
        builder.lookup(GROUP_FRESH, context, vpage, aux=index % WORKLOAD_UNITS)

    # directed pages, one per set
    for index in range(64):
        vpage = builder.free_vpage(DIRECT_CONTEXT, target_set=(index * 4 + 1) % 256, partition=main)
        builder.new_page(main, DIRECT_CONTEXT, vpage, SIZE_4K, perm=7)
        builder.lookup(GROUP_DIRECT, DIRECT_CONTEXT, vpage, aux=index)

    # pages sharing one cache set
    for group, cache_set in ((GROUP_SAME_SET_A, SAME_SET_A), (GROUP_SAME_SET_B, SAME_SET_B)):
        for index in range(16):
            context = SAME_SET_CONTEXTS[index % 2]
            vpage = builder.free_vpage(context, target_set=cache_set, partition=main)
            builder.new_page(main, context, vpage, SIZE_4K)
            builder.lookup(group, context, vpage, aux=index)

    # large pages: fragments of a 2 MB page in distinct sets, a 64 KB page, and a 1 GB page
    large_base = builder.free_vpage(LARGE_CONTEXT, size=SIZE_2M)
    builder.new_page(large, LARGE_CONTEXT, large_base, SIZE_2M, perm=7)
    sets_seen = set()
    fragments = []
    while len(fragments) < 8:
        fragment = large_base | rng.getrandbits(9)
        if fold8(LARGE_CONTEXT, fragment) not in sets_seen:
            sets_seen.add(fold8(LARGE_CONTEXT, fragment))
            fragments.append(fragment)
    for index, fragment in enumerate(fragments):
        builder.lookup(GROUP_LARGE, LARGE_CONTEXT, fragment, aux=index)
    medium_base = builder.free_vpage(LARGE_CONTEXT, size=SIZE_64K)
    builder.new_page(large, LARGE_CONTEXT, medium_base, SIZE_64K, perm=3)
    for index in range(4):
        builder.lookup(GROUP_LARGE, LARGE_CONTEXT, medium_base | (index * 5 + 1) % 16, aux=16 + index)
    small_in_region = (large_base ^ (1 << 9)) | rng.getrandbits(9)
    builder.new_page(large, LARGE_CONTEXT, small_in_region, SIZE_4K, perm=5)
    builder.lookup(GROUP_LARGE, LARGE_CONTEXT, small_in_region, aux=24)
    huge_base = builder.free_vpage(HUGE_CONTEXT, size=SIZE_1G)
    builder.new_page(huge, HUGE_CONTEXT, huge_base, SIZE_1G, perm=7)
    for index in range(4):
        builder.lookup(GROUP_LARGE, HUGE_CONTEXT, huge_base | rng.getrandbits(18), aux=32 + index)

    # secondary-hash pages, with decoys in their primary groups
    for index in range(10):
        context = POOL_CONTEXTS[index % 2]
        vpage = builder.free_vpage(context, partition=main)
        primary, _ = main.groups(context, vpage)
        decoy = encode_pte(1, 1, SIZE_4K, context, vpage, rng.getrandbits(40), 7, 0)
        builder.place(main.block(primary), decoy)
        decoy = encode_pte(0, 0, SIZE_4K, context, vpage, rng.getrandbits(40), 7, 0)
        builder.place(main.block(primary), decoy)
        decoy = encode_pte(1, 0, SIZE_4K, context ^ 1, vpage, rng.getrandbits(40), 7, 0)
        builder.place(main.block(primary), decoy)
        builder.new_page(main, context, vpage, SIZE_4K, secondary=True, perm=rng.choice((1, 3, 7)))
        builder.lookup(GROUP_SECONDARY, context, vpage, aux=index)

    # faults
    fault_cases = []
    vpage = builder.free_vpage(POOL_CONTEXTS[0], partition=main)
    fault_cases.append((POOL_CONTEXTS[0], vpage))
    vpage = builder.free_vpage(POOL_CONTEXTS[0], partition=main)
    primary, secondary = main.groups(POOL_CONTEXTS[0], vpage)
    builder.place(main.block(primary), encode_pte(1, 1, SIZE_4K, POOL_CONTEXTS[0], vpage, 5, 7, 0))
    builder.place(main.block(secondary), encode_pte(1, 0, SIZE_4K, POOL_CONTEXTS[0], vpage, 6, 7, 0))
    fault_cases.append((POOL_CONTEXTS[0], vpage))
    vpage = builder.free_vpage(POOL_CONTEXTS[1], partition=main)
    primary, _ = main.groups(POOL_CONTEXTS[1], vpage)
    builder.place(main.block(primary), encode_pte(0, 0, SIZE_4K, POOL_CONTEXTS[1], vpage, 7, 7, 0))
    fault_cases.append((POOL_CONTEXTS[1], vpage))
    vpage = builder.free_vpage(LARGE_CONTEXT, partition=large)
    builder.new_page(large, LARGE_CONTEXT, vpage | 1, SIZE_4K)
    fault_cases.append((LARGE_CONTEXT, vpage | 2))
    fault_cases.append((UNCONFIGURED_CONTEXT, rng.getrandbits(52)))
    fault_cases.append((UNCONFIGURED_CONTEXT + 1, rng.getrandbits(52)))
    for index, (context, vpage) in enumerate(fault_cases):
        record = builder.lookup(GROUP_FAULT, context, vpage, aux=index)
        assert record["status"] == FAULT

    # two matching entries in one group: the lower index is used
    for index in range(2):
        vpage = builder.free_vpage(DIRECT_CONTEXT, partition=main)
        primary, _ = main.groups(DIRECT_CONTEXT, vpage)
        block = main.block(primary)
        first = builder.free_index(block)
        builder.place(block, encode_pte(1, 0, SIZE_4K, DIRECT_CONTEXT, vpage, rng.getrandbits(40), 7, 1))
        builder.place(block, encode_pte(1, 0, SIZE_4K, DIRECT_CONTEXT, vpage, rng.getrandbits(40), 7, 2))
        record = builder.lookup(GROUP_TWO_MATCHES, DIRECT_CONTEXT, vpage, aux=index)
        assert builder.records[record["pte"]][2] == first

    # fabric-error pages in their reserved groups
    for index, vpage in enumerate(error_pages):
        builder.new_page(main, POOL_CONTEXTS[0], vpage, SIZE_4K)
        builder.lookup(GROUP_FABRIC_ERROR, POOL_CONTEXTS[0], vpage, aux=index)

    # a partition whose table block can be made to fail
    for index in range(4):
        vpage = builder.free_vpage(TABLE_ERROR_CONTEXT, partition=table_error)
        builder.new_page(table_error, TABLE_ERROR_CONTEXT, vpage, SIZE_4K)
        builder.lookup(GROUP_TABLE_ERROR, TABLE_ERROR_CONTEXT, vpage, aux=index)

    # random traffic pool: crowded sets in partition 1, with a few denied accesses
    pool_sets = [rng.randrange(256) for _ in range(20)]
    for index in range(160):
        context = POOL_CONTEXTS[index % 2]
        vpage = builder.free_vpage(context, target_set=pool_sets[index % 20], partition=main)
        builder.new_page(main, context, vpage, SIZE_4K, perm=rng.choice((7, 7, 7, 3, 1, 5)))
        builder.lookup(GROUP_POOL, context, vpage, aux=index)

    # moved partition: the same pages in an old and a new table
    moved_pages = []
    for index in range(12):
        vpage = builder.free_vpage(MOVED_CONTEXT)
        builder.new_page(moved_old, MOVED_CONTEXT, vpage, SIZE_4K)
        moved_pages.append(vpage)
    for index, vpage in enumerate(moved_pages):
        builder.lookup(GROUP_MOVED_OLD, MOVED_CONTEXT, vpage, aux=index)
    for vpage in moved_pages:
        builder.new_page(moved_new, MOVED_CONTEXT, vpage, SIZE_4K)
    builder.place_partition_entry(3, moved_entry, kind=2)
    moved_memory = Memory()
    moved_memory.blocks = dict(builder.memory.blocks)
    table_block = (PTBASE + 3 // 8) & ADDRESS_MASK
    moved_memory.write_entry(table_block, 3, moved_entry)
    for index, vpage in enumerate(moved_pages):
        record = builder.lookup(GROUP_MOVED_NEW, MOVED_CONTEXT, vpage, aux=index, memory=moved_memory)
        assert record["status"] == OK

    # neighbour partitions, each with its own small table
    for index, number in enumerate(NEIGHBOUR_PARTITIONS):
        partition = builder.add_partition(number, SIZE_4K, 4, NEIGHBOUR_BASE + 16 * index)[0]
        context = number << 9 | 0x40
        for page in range(NEIGHBOUR_PAGES):
            vpage = builder.free_vpage(context, partition=partition)
            builder.new_page(partition, context, vpage, SIZE_4K)
            builder.lookup(GROUP_NEIGHBOURS, context, vpage, aux=number)
    regions.append((NEIGHBOUR_BASE, 8))

    # large tables: half of the pages in a primary group above 2^19, half in a secondary one
    for number, table_size, base in LARGE_TABLES:
        partition = builder.add_partition(number, SIZE_4K, table_size, base)[0]
        context = number << 9 | 0x41
        placed = 0
        while placed < LARGE_TABLE_PAGES:
            vpage = builder.free_vpage(context, partition=partition)
            primary, secondary = partition.groups(context, vpage)
            use_secondary = placed % 2 == 1
            if not (secondary if use_secondary else primary) >> 19 & 1:
                continue
            builder.new_page(partition, context, vpage, SIZE_4K, secondary=use_secondary)
            builder.lookup(GROUP_LARGE_TABLE, context, vpage, aux=number)
            placed += 1
        regions.append(partition.region())

    # fragments of the 1 GB page that share one cache set
    fragments = []
    while len(fragments) < 10:
        low = rng.getrandbits(18)
        vpage = huge_base | low
        vpage ^= fold8(HUGE_CONTEXT, vpage) ^ HUGE_SET
        if vpage not in fragments:
            assert fold8(HUGE_CONTEXT, vpage) == HUGE_SET and vpage >> 18 == huge_base >> 18
            fragments.append(vpage)
    for index, vpage in enumerate(fragments):
        builder.lookup(GROUP_HUGE_SET, HUGE_CONTEXT, vpage, aux=index)

    # no lookup but the fabric-error ones reads a reserved group
    for record in builder.lookups:
        if record["group"] != GROUP_FABRIC_ERROR:
            assert record["primary"] not in builder.reserved_blocks or record["reads"] < 2
            assert record["secondary"] not in builder.reserved_blocks or record["reads"] < 3

    config = {
        0: PTBASE,
        1: 3,
        2: moved_old.base, 3: moved_old.table_size,
        4: moved_new.base, 5: moved_new.table_size,
        6: UNUSED_CONTEXT,
        7: WORKING_CONTEXTS[0] | WORKING_CONTEXTS[1] << 16,
        8: 9,
        9: len(builder.lookups),
        10: len(builder.records),
        11: SAME_SET_A | SAME_SET_B << 8,
        12: len(regions),
    }
    for index, (base, size) in enumerate(regions):
        config[16 + 2 * index] = base
        config[17 + 2 * index] = size
    return builder, config


def coverage_vectors(rng):
    vectors = []
    for _ in range(400):
        kind = rng.choice((KIND_PAGE, KIND_PAGE, KIND_PAGE, KIND_CONTEXT, KIND_PARTITION, KIND_ALL))
        size = rng.randrange(4)
        held_size = rng.randrange(4)
        context = rng.choice((0x0210, 0x0211, 0x0410, 0x0230))
        held_context = rng.choice((context, context, context ^ 1, context ^ 0x200))
        vpage = rng.getrandbits(52)
        held_vpage = vpage ^ (rng.getrandbits(rng.choice((3, 8, 12, 20, 52))))
        vectors.append({
            "kind": 1, "inv_kind": kind, "inv_size": size, "inv_context": context, "inv_vpage": vpage,
            "held_context": held_context, "held_vpage": held_vpage, "held_size": held_size,
            "expected": int(invalidation_covers(kind, size, context, vpage, held_context, held_vpage, held_size)),
        })
    return vectors


def generate(seed):
    builder, config = build(seed)
    CASES.mkdir(parents=True, exist_ok=True)
    pages = [{"kind": kind, "index": index, "block": block, "entry": entry}
             for kind, block, index, entry in builder.records]
    write_hex(CASES / "pages.hex", PAGE_FIELDS, pages,
              "memory image: kind (0 page-table entry, 1 partition entry, 2 partition entry after the move), "
              "entry index, block, entry")
    write_hex(CASES / "lookups.hex", LOOKUP_FIELDS, builder.lookups,
              "lookups: " + ", ".join(f"{name} {width}" for name, width in LOOKUP_FIELDS))
    words = [config.get(index, 0) for index in range(64)]
    lines = [f"// Generated by {COMMAND}; do not edit.",
             "// configuration words: PTBASE, moved partition and tables, contexts, counts, table regions"]
    lines += [format(word, "016x") for word in words]
    (CASES / "config.hex").write_text("\n".join(lines) + "\n")
    write_hex(CASES / "coverage.hex", CHECK_FIELDS, coverage_vectors(random.Random(seed + 1)),
              "invalidation coverage: inv kind, size, context, vpage; held context, vpage, size; expected")
    print(f"{len(builder.lookups)} lookups, {len(pages)} memory entries written to {CASES}")


def show(context, vpage, seed):
    builder, _ = build(seed)
    result = translate(builder.memory, PTBASE, context, vpage)
    print(f"set {fold8(context, vpage):#04x} status {result.status} rpage {result.rpage:#012x} "
          f"size {result.size} perm {result.perm} attr {result.attr:#04x} "
          f"reads {' '.join(f'{block:#013x}' for block in result.reads)}")


def main():
    parser = argparse.ArgumentParser(description="Fussen-ATU reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="write the vector files in tests/cases")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("translate", help="walk one lookup in the generated page table")
    command.add_argument("context", type=lambda text: int(text, 0))
    command.add_argument("vpage", type=lambda text: int(text, 0))
    command.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.seed)
    else:
        show(arguments.context, arguments.vpage, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
