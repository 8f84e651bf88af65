#!/usr/bin/env python3
"""Transaction-level reference model of the Zinderel-SBE write broadcast engine."""

import argparse
import random
import sys
from dataclasses import dataclass, field

HOSTS = 8
READ_ENTRIES = 16
REGIONS = 8
LINE_BYTES = 64
ADDR_MASK = (1 << 46) - 1
FULL_BE = (1 << LINE_BYTES) - 1

STALL = "stall"
CHAIN = "chain"
ALLOCATE = "allocate"
MERGE = "merge"

BASE_REVISION = 0x01
ECO_REVISION = 0x02


@dataclass
class Region:
    base: int = 0
    limit: int = 0
    mask: int = 0
    valid: bool = False


class RegionTable:
    def __init__(self):
        self.regions = [Region() for _ in range(REGIONS)]

    def set(self, index, base, limit, mask, valid=True):
        self.regions[index] = Region(base & ADDR_MASK, limit & ADDR_MASK, mask & 0xFF, valid)

    def lookup(self, addr):
        # every valid region that holds the line adds its sharers
        mask = 0
        for region in self.regions:
            if region.valid and region.base <= addr <= region.limit:
                mask |= region.mask
        return mask

    def outstanding(self, addr, host):
        return self.lookup(addr) & ~(1 << host) & 0xFF


@dataclass
class Write:
    addr: int
    host: int
    be: int
    data: bytes

    @property
    def full(self):
        return self.be == FULL_BE


@dataclass
class Entry:
    index: int
    addr: int
    host: int
    tail: bool = True
    waiting: bool = False
    retiring: bool = False
    successor: int = -1
    # set once the first BISnp has been on a port (ISSUED, SNOOPED or SENT)
    issued: bool = False
    be: int = 0
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))


@dataclass
class Read:
    rid: int
    addr: int
    held: bool = False
    hold_index: int = -1
    hold_write: object = None


@dataclass
class Tracker:
    """State seen by the match stage in one cycle. eco selects the ECO revision, which merges."""

    entries: int = 64
    eco: bool = False
    writes: dict = field(default_factory=dict)
    reads: dict = field(default_factory=dict)

    def free_index(self):
        for index in range(self.entries):
            if index not in self.writes:
                return index
        return -1

    def matching(self, addr):
        # an entry whose completion is taken in this cycle does not match
        return [e for e in self.writes.values() if e.addr == addr and not e.retiring]

    def tail_of(self, addr):
        for entry in self.matching(addr):
            if entry.tail:
                return entry
        return None

    def decide(self, write, read_start=None, first_cycle=True):
        """Match decision for the head write. read_start is the (rid, addr) registered at this edge."""
        for read in self.reads.values():
            if read.addr == write.addr and not read.held:
                return STALL
        if read_start is not None and read_start[1] == write.addr and first_cycle:
            return STALL
        hits = self.matching(write.addr)
        if hits and not write.full:
            if self.merge_target(write) is not None:
                return MERGE
            return STALL
        if self.free_index() < 0:
            return STALL
        if hits:
            return CHAIN
        return ALLOCATE

    def merge_target(self, write):
        """The live tail that a partial write merges into in the ECO revision: same host, no BISnp left."""
        if not self.eco or write.full:
            return None
        tail = self.tail_of(write.addr)
        if tail is None or tail.host != write.host or tail.issued:
            return None
        return tail

    def merge(self, write):
        # only the new bytes are written, and the byte enables are ORed
        tail = self.merge_target(write)
        for byte in range(LINE_BYTES):
            if write.be >> byte & 1:
                tail.data[byte] = write.data[byte]
        tail.be |= write.be
        self.move_holds(write, tail.index)
        return tail.index

    def move_holds(self, write, index):
        # reads held on the write while it was in the ingress FIFO now name its entry
        for read in self.reads.values():
            if read.held and read.hold_write is write:
                read.hold_write = None
                read.hold_index = index

    def allocate(self, write, decision):
        if decision == MERGE:
            return self.merge(write)
        index = self.free_index()
        tail = self.tail_of(write.addr)
        if decision == CHAIN and tail is not None:
            tail.tail = False
            tail.successor = index
        self.writes[index] = Entry(index, write.addr, write.host, True, decision == CHAIN,
                                   be=write.be, data=bytearray(write.data))
        self.move_holds(write, index)
        return index

    def start_read(self, rid, addr, head=None, second=None):
        """A read start is held on the youngest write of its line accepted before it: the write in the
        second FIFO slot, else the head of the match stage, else the line's live tail."""
        read = Read(rid, addr)
        tail = self.tail_of(addr)
        if second is not None and second.addr == addr:
            read.held = True
            read.hold_write = second
        elif head is not None and head.addr == addr:
            read.held = True
            read.hold_write = head
        elif tail is not None:
            read.held = True
            read.hold_index = tail.index
        self.reads[rid] = read
        return read

    def retire(self, index):
        # the hold follows the chain and ends with the line's last live write
        entry = self.writes.pop(index)
        for read in self.reads.values():
            if read.held and read.hold_write is None and read.hold_index == index:
                read.hold_index = entry.successor
                read.held = entry.successor >= 0
        if entry.successor >= 0:
            self.writes[entry.successor].waiting = False


class Engine:
    """Expected pool contents and snoops for an accepted sequence, whatever the timing."""

    def __init__(self, table, eco=False):
        self.table = table
        self.eco = eco
        self.image = {}
        self.image_be = {}
        self.snoops = [0] * HOSTS
        self.order = {}
        self.accepted = 0

    def accept(self, write, merged=False):
        """A merged write (ECO revision only) sends no BISnp of its own."""
        assert self.eco or not merged
        self.accepted += 1
        mask = 0 if merged else self.table.outstanding(write.addr, write.host)
        for host in range(HOSTS):
            if mask >> host & 1:
                self.snoops[host] += 1
        self.order.setdefault(write.addr, []).append(write)
        line = bytearray(self.image.get(write.addr, bytes(LINE_BYTES)))
        for byte in range(LINE_BYTES):
            if write.be >> byte & 1:
                line[byte] = write.data[byte]
        self.image[write.addr] = bytes(line)
        self.image_be[write.addr] = self.image_be.get(write.addr, 0) | write.be
        return mask


def record(kind, gap=0, host=0, addr=0, be=0, data=0):
    value = (kind << 636) | ((gap & 0xFF) << 628) | ((host & 7) << 625) | ((addr & ADDR_MASK) << 579)
    value |= (be & FULL_BE) << 512
    value |= data & ((1 << 512) - 1)
    return f"{value:0160x}"


def generate(seed, count):
    rng = random.Random(seed)
    table = RegionTable()
    engine = Engine(table)
    lines = [0xF000 + i for i in range(40)] + [0x3_0000_0100 + i for i in range(8)]
    stimulus = []
    regions = [
        (0, 0xF000, 0xF013, rng.randrange(256), True),
        (1, 0xF010, 0xF01F, rng.randrange(256), True),
        (2, 0xF007, 0xF007, rng.randrange(256), True),
        (3, 0x3_0000_0100, 0x3_0000_0107, rng.randrange(256), True),
        (4, 0xF020, 0xF027, 0xFF, False),
    ]
    for index, base, limit, mask, valid in regions:
        table.set(index, base, limit, mask, valid)
        stimulus.append(record(4, host=index, addr=base,
                               data=limit | (mask << 46) | (int(valid) << 54)))
    for _ in range(count):
        if rng.random() < 0.12:
            stimulus.append(record(2, gap=rng.randrange(4), addr=rng.choice(lines), data=rng.randrange(24)))
            continue
        be = FULL_BE if rng.random() < 0.5 else (rng.getrandbits(64) & rng.getrandbits(64)) or 1
        data = rng.getrandbits(512)
        write = Write(rng.choice(lines), rng.randrange(HOSTS), be, data.to_bytes(LINE_BYTES, "little"))
        engine.accept(write)
        gap = rng.randrange(6) if rng.random() < 0.3 else 0
        stimulus.append(record(1, gap=gap, host=write.host, addr=write.addr, be=be, data=data))
    results = []
    for addr in sorted(engine.image):
        results.append(record(5, addr=addr, be=engine.image_be[addr],
                              data=int.from_bytes(engine.image[addr], "little")))
    for host in range(HOSTS):
        results.append(record(6, host=host, data=engine.snoops[host]))
    results.append(record(7, data=engine.accepted))
    return stimulus, results


def write_case(path, lines, seed, count):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/sbe_model.py --generate --seed {seed} --count {count}\n")
        for line in lines:
            handle.write(line + "\n")


def self_test():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    table = RegionTable()
    table.set(0, 0x100, 0x1FF, 0b0000_0110)
    table.set(1, 0x180, 0x180, 0b1000_0000)
    table.set(2, 0x100, 0x1FF, 0b0000_0001, valid=False)
    check("region inclusive base", table.lookup(0x100) == 0b0110)
    check("region inclusive limit", table.lookup(0x1FF) == 0b0110)
    check("region overlap ORs masks", table.lookup(0x180) == 0b1000_0110)
    check("no region gives an empty mask", table.lookup(0x200) == 0)
    check("source host is not snooped", table.outstanding(0x100, 1) == 0b0100)

    line = bytes(LINE_BYTES)
    full_a = Write(0x100, 1, FULL_BE, line)
    partial_a = Write(0x100, 2, 0xFF, line)
    tracker = Tracker(entries=4)
    check("idle line allocates", tracker.decide(full_a) == ALLOCATE)
    first = tracker.allocate(full_a, ALLOCATE)
    check("full write chains on the tail", tracker.decide(full_a) == CHAIN)
    second = tracker.allocate(full_a, CHAIN)
    check("chained entry waits", tracker.writes[second].waiting and not tracker.writes[first].tail)
    check("partial write stalls behind the line", tracker.decide(partial_a) == STALL)

    # DR-2: a tail retiring in the match cycle does not match
    tracker.writes[first].retiring = True
    tracker.writes[second].retiring = True
    check("retiring tail does not match", tracker.decide(full_a) == ALLOCATE)
    tracker.writes[first].retiring = False
    tracker.writes[second].retiring = False
    tracker.retire(first)
    check("successor released at retire", not tracker.writes[second].waiting)
    tracker.retire(second)
    check("partial write goes once the line is empty", tracker.decide(partial_a) == ALLOCATE)

    # no free entry
    full_tracker = Tracker(entries=1)
    full_tracker.allocate(Write(0x300, 0, FULL_BE, line), ALLOCATE)
    check("no free entry stalls", full_tracker.decide(full_a) == STALL)

    # DR-5: a start registered at the head's first match cycle stalls it for that cycle, and the
    # read is held on the head, which was accepted first
    tracker = Tracker(entries=4)
    check("same-edge read start stalls the write", tracker.decide(full_a, read_start=(0, 0x100)) == STALL)
    read = tracker.start_read(0, 0x100, head=full_a)
    check("same-edge read start is held on the head", read.held and read.hold_write is full_a)
    check("held read lets the head go", tracker.decide(full_a, first_cycle=False) == ALLOCATE)
    index = tracker.allocate(full_a, ALLOCATE)
    check("hold names the head's entry", read.hold_index == index and read.hold_write is None)
    tracker.retire(index)
    check("hold ends with the head's write", not read.held)
    del tracker.reads[0]

    # a start taken before the write is not held, and stalls the write until its done
    read = tracker.start_read(1, 0x100)
    check("read before the write is not held", not read.held)
    check("unheld read stalls the write", tracker.decide(full_a) == STALL)
    del tracker.reads[1]

    # the hold follows the chain of full writes to the line's last live write
    index = tracker.allocate(full_a, ALLOCATE)
    read = tracker.start_read(2, 0x100)
    check("read after a write is held on the tail", read.held and read.hold_index == index)
    check("held read does not stall writes", tracker.decide(full_a) == CHAIN)
    later = tracker.allocate(full_a, CHAIN)
    tracker.retire(index)
    check("hold moves to the successor", read.held and read.hold_index == later)
    tracker.retire(later)
    check("hold ends with the last write of the chain", not read.held)
    del tracker.reads[2]

    # the youngest earlier write wins: the second FIFO slot, then the head, then the tail
    index = tracker.allocate(full_a, ALLOCATE)
    head = Write(0x100, 3, FULL_BE, line)
    second = Write(0x100, 4, FULL_BE, line)
    check("held on the second slot", tracker.start_read(3, 0x100, head, second).hold_write is second)
    check("held on the head", tracker.start_read(4, 0x100, head, None).hold_write is head)
    check("held on the tail", tracker.start_read(5, 0x100, None, None).hold_index == index)

    # expected pool contents and snoops
    engine = Engine(table)
    data_a = bytes(range(LINE_BYTES))
    data_b = bytes([0xEE] * LINE_BYTES)
    engine.accept(Write(0x180, 0, FULL_BE, data_a))
    engine.accept(Write(0x180, 7, 0x3, data_b))
    check("order per line merges in accept order", engine.image[0x180][:2] == b"\xee\xee" and
          engine.image[0x180][2:] == data_a[2:])
    check("snoops follow the sharer mask less the source",
          engine.snoops == [0, 2, 2, 0, 0, 0, 0, 1])

    # ECO revision: a partial write merges into a waiting or queued tail of its own host
    data_q = bytes([0x5A] * LINE_BYTES)
    own = Write(0x100, 2, FULL_BE, data_a)
    merging = Write(0x100, 2, 0xF0, data_q)
    base = Tracker(entries=2)
    base.allocate(own, ALLOCATE)
    check("base revision stalls the partial write", base.decide(merging) == STALL)
    eco = Tracker(entries=2, eco=True)
    first = eco.allocate(own, ALLOCATE)
    check("partial write merges into a queued tail", eco.decide(merging) == MERGE)
    check("merge returns the tail", eco.allocate(merging, MERGE) == first and len(eco.writes) == 1)
    check("merge writes only the new bytes", eco.writes[first].data[4:8] == data_q[4:8] and
          eco.writes[first].data[:4] == data_a[:4] and eco.writes[first].be == FULL_BE)
    check("another host stalls", eco.decide(Write(0x100, 3, 0xF0, data_q)) == STALL)
    check("full write chains, not merges", eco.decide(Write(0x100, 2, FULL_BE, data_q)) == CHAIN)
    eco.writes[first].issued = True
    check("issued tail stalls", eco.decide(merging) == STALL)

    eco = Tracker(entries=1, eco=True)
    first = eco.allocate(Write(0x200, 5, 0x0F, data_a), ALLOCATE)
    check("merge needs no free entry", eco.decide(Write(0x200, 5, 0x30, data_q)) == MERGE)
    eco.allocate(Write(0x200, 5, 0x30, data_q), MERGE)
    eco.allocate(Write(0x200, 5, 0x21, data_b), MERGE)
    check("repeated merges OR the byte enables", eco.writes[first].be == 0x3F)
    check("the later merge wins a shared byte", eco.writes[first].data[5] == 0xEE and
          eco.writes[first].data[4] == 0x5A and eco.writes[first].data[0] == 0xEE)
    empty = Write(0x200, 5, 0, data_b)
    check("no byte enable merges", eco.decide(empty) == MERGE)
    before = bytes(eco.writes[first].data)
    eco.allocate(empty, MERGE)
    check("no byte enable writes nothing", eco.writes[first].be == 0x3F and eco.writes[first].data == before)

    # a chained waiting tail takes the merge, never its predecessor
    eco = Tracker(entries=4, eco=True)
    older = eco.allocate(Write(0x300, 1, FULL_BE, data_a), ALLOCATE)
    eco.writes[older].issued = True
    newer = eco.allocate(Write(0x300, 1, FULL_BE, data_a), CHAIN)
    check("merge into the chained tail", eco.decide(Write(0x300, 1, 0x1, data_q)) == MERGE and
          eco.allocate(Write(0x300, 1, 0x1, data_q), MERGE) == newer and eco.writes[older].data[0] == 0)

    # a read held on the head that merges is held on the merge target
    head = Write(0x300, 1, 0x2, data_q)
    read = eco.start_read(6, 0x300, head=head)
    eco.allocate(head, MERGE)
    check("hold moves to the merge target", read.held and read.hold_index == newer)
    eco.retire(older)
    eco.retire(newer)
    check("hold ends with the merge target", not read.held)

    # the merged write sends no BISnp of its own
    engine = Engine(table, eco=True)
    engine.accept(Write(0x100, 1, FULL_BE, data_a))
    engine.accept(Write(0x100, 1, 0x3, data_b), merged=True)
    check("merged write adds no snoop", engine.snoops == [0, 0, 1, 0, 0, 0, 0, 0] and engine.accepted == 2)
    check("merged bytes in the image", engine.image[0x100][:2] == b"\xee\xee")

    stimulus, results = generate(7, 50)
    check("generator gives fixed-width records", all(len(r) == 160 for r in stimulus + results))
    if failures:
        for name in failures:
            print(f"FAIL {name}")
        print(f"0 passed, {len(failures)} failed")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--generate", action="store_true", help="write the model case into tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.generate:
        stimulus, results = generate(args.seed, args.count)
        stimulus.append(record(0))
        results.append(record(0))
        write_case(f"{args.out}/model_case.hex", stimulus, args.seed, args.count)
        write_case(f"{args.out}/model_case_expect.hex", results, args.seed, args.count)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
