#!/usr/bin/env python3
# Sortie-SB reference model

import argparse
import collections
import pathlib
import random
import sys

LINES = 30
CONFLICTS = 16
BANKS = 8
SECTORS = 4
SECTOR_BYTES = 32
SOURCES = 16
PORTS = 2

STORE = 0
PROBE = 1
FENCE = 2

WORKGROUP = 0
DEVICE = 1
SYSTEM = 2

ACK = 0
PROBE_DATA = 1
FENCE_DONE = 2

WORD_BITS = 352
WORD_DIGITS = WORD_BITS // 4
END_PORT = 0xF
FULL_MASK = (1 << SECTOR_BYTES) - 1


def bank_of(address):
    return (address >> 7) & 0x7


def tag_of(address):
    return address >> 10


def sector_of(address):
    return (address >> 5) & 0x3


def sector_address(address):
    return address & ~0x1F


def make_address(tag, bank, sector):
    return (tag << 10) | (bank << 7) | (sector << 5)


def scope_of(scope):
    # Scope 3 is treated as system.
    return SYSTEM if scope >= SYSTEM else scope


def mask_bytes(mask):
    return [i for i in range(SECTOR_BYTES) if (mask >> i) & 1]


Request = collections.namedtuple(
    "Request", "port kind address data mask source scope")
Response = collections.namedtuple(
    "Response", "port kind address data mask source scope")


class Line:
    def __init__(self, tag, source):
        self.tag = tag
        self.source = source
        self.dirty = set()
        self.conflict = False
        self.marked = False
        self.data = [bytearray(SECTOR_BYTES) for _ in range(SECTORS)]
        self.mask = [0] * SECTORS


class ConflictRecord:
    def __init__(self, tag, source, dirty):
        self.tag = tag
        self.source = source
        self.dirty = set(dirty)


class Bank:
    """One bank partition at transaction level: drains finish at once."""

    def __init__(self, number, memory, watermark=LINES // 2):
        self.number = number
        self.memory = memory
        self.watermark = watermark
        self.lines = collections.OrderedDict()
        self.records = []
        self.conflicts = 0

    def count(self, source, scope):
        lines = sum(1 for line in self.lines.values()
                    if line.source == source and scope in line.dirty)
        records = sum(1 for record in self.records
                      if record.source == source and scope in record.dirty)
        return lines + records

    def store(self, tag, sector, data, mask, source, scope):
        line = self.lines.get(tag)
        if line is None:
            line = Line(tag, source)
            self.lines[tag] = line
        elif line.source != source:
            # pass the line to the new owner and keep the old owner's counts
            self.records.append(ConflictRecord(tag, line.source, line.dirty))
            self.conflicts += 1
            line.source = source
            line.dirty = set()
            line.conflict = True
        line.dirty.add(scope)
        for i in mask_bytes(mask):
            line.data[sector][i] = data[i]
        line.mask[sector] |= mask
        if len(self.records) > CONFLICTS:
            raise AssertionError("more conflict records than the bank holds")

        # drain conflict lines next, then the oldest lines above the watermark
        if line.conflict:
            self.drain(tag)
        while len(self.lines) > self.watermark:
            self.drain(next(iter(self.lines)))

    def probe(self, tag, sector):
        line = self.lines.get(tag)
        if line is None:
            return bytes(SECTOR_BYTES), 0
        mask = line.mask[sector]
        data = bytes(line.data[sector][i] if (mask >> i) & 1 else 0
                     for i in range(SECTOR_BYTES))
        return data, mask

    def mark(self, source, scope):
        for line in self.lines.values():
            if line.source == source and any(k < scope for k in line.dirty):
                line.marked = True

    def drain(self, tag):
        line = self.lines.pop(tag)
        for sector in range(SECTORS):
            if line.mask[sector]:
                address = make_address(tag, self.number, sector)
                self.memory.write(address, line.data[sector], line.mask[sector])
        self.records = [r for r in self.records if r.tag != tag]

    def drain_marked(self):
        for tag in [t for t, line in self.lines.items() if line.marked or line.conflict]:
            self.drain(tag)

    def flush(self):
        for tag in list(self.lines):
            self.drain(tag)


class Memory:
    """The L2 image: one 32-byte word and a written mask per sector."""

    def __init__(self):
        self.sectors = {}

    def write(self, address, data, mask):
        address = sector_address(address)
        word, written = self.sectors.get(address, (bytearray(SECTOR_BYTES), 0))
        for i in mask_bytes(mask):
            word[i] = data[i]
        self.sectors[address] = (word, written | mask)

    def read(self, address):
        word, written = self.sectors.get(sector_address(address),
                                         (bytearray(SECTOR_BYTES), 0))
        return bytes(word), written


class StoreBuffer:
    """Sortie-SB at transaction level, one request at a time in issue order."""

    def __init__(self, watermark=LINES // 2):
        self.memory = Memory()
        self.banks = [Bank(b, self.memory, watermark) for b in range(BANKS)]
        self.responses = [[] for _ in range(PORTS)]
        self.fence_done = [[] for _ in range(PORTS)]

    def count(self, source, scope):
        return sum(bank.count(source, scope) for bank in self.banks)

    def request(self, request):
        if request.kind == STORE:
            return self.store(request)
        if request.kind == FENCE:
            return self.fence(request)
        return self.probe(request)

    def store(self, request):
        bank = self.banks[bank_of(request.address)]
        bank.store(tag_of(request.address), sector_of(request.address),
                   request.data, request.mask, request.source, scope_of(request.scope))
        response = Response(request.port, ACK, request.address, bytes(SECTOR_BYTES), 0,
                            request.source, request.scope)
        self.responses[request.port].append(response)
        return response

    def probe(self, request):
        bank = self.banks[bank_of(request.address)]
        data, mask = bank.probe(tag_of(request.address), sector_of(request.address))
        response = Response(request.port, PROBE_DATA, sector_address(request.address),
                            data, mask, request.source, 0)
        self.responses[request.port].append(response)
        return response

    def fence(self, request):
        scope = scope_of(request.scope)
        if scope > WORKGROUP:
            for bank in self.banks:
                bank.mark(request.source, scope)
                bank.drain_marked()

            # complete only when every count narrower than the fence is zero
            for k in range(scope):
                if self.count(request.source, k):
                    raise AssertionError(f"fence of source {request.source} left a count")
        response = Response(request.port, FENCE_DONE, 0, bytes(SECTOR_BYTES), 0,
                            request.source, request.scope)
        self.fence_done[request.port].append(response)
        return response

    def flush(self):
        for bank in self.banks:
            bank.flush()


def pack(port, kind, address, data, mask, source, scope, low=0, low_bits=8):
    value = port
    value = (value << 4) | kind
    value = (value << 40) | address
    value = (value << 256) | int.from_bytes(bytes(data), "little")
    value = (value << 32) | mask
    if low_bits == 8:
        value = (value << 4) | source
        value = (value << 4) | scope
        value = (value << 8) | low
    else:
        value = (value << 16) | low
    return f"{value:0{WORD_DIGITS}x}"


def unpack(word, memory_format=False):
    value = int(word, 16)
    fields = {}
    if memory_format:
        fields["low"] = value & 0xFFFF
        value >>= 16
    else:
        fields["low"] = value & 0xFF
        value >>= 8
        fields["scope"] = value & 0xF
        value >>= 4
        fields["source"] = value & 0xF
        value >>= 4
    fields["mask"] = value & 0xFFFFFFFF
    value >>= 32
    fields["data"] = ((value & ((1 << 256) - 1))).to_bytes(SECTOR_BYTES, "little")
    value >>= 256
    fields["address"] = value & ((1 << 40) - 1)
    value >>= 40
    fields["kind"] = value & 0xF
    fields["port"] = value >> 4
    return fields


def read_words(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(line)
    return words


class TraceBuilder:
    """Directed-random trace whose outcome does not depend on timing."""

    def __init__(self, seed, requests):
        self.random = random.Random(seed)
        self.total = requests
        self.requests = []
        self.expects = []
        self.owner = {}
        self.written = {}
        self.latest = {}
        self.lines_of = {s: [] for s in range(SOURCES)}
        self.probe_sectors = {s: [] for s in range(SOURCES)}
        self.private_lines = {s: [] for s in range(SOURCES)}
        self.used_tags = set()

    def port_of(self, source):
        return source % PORTS

    def new_tag(self):
        while True:
            tag = self.random.getrandbits(30)
            if tag not in self.used_tags:
                self.used_tags.add(tag)
                return tag

    def claim(self, source, address, mask):
        for i in mask_bytes(mask):
            byte = sector_address(address) + i
            if self.owner.setdefault(byte, source) != source:
                raise AssertionError("byte claimed by two sources")

    def plan_address_space(self):
        # give every source private lines in every bank
        for source in range(SOURCES):
            for bank in range(BANKS):
                tag = self.new_tag()
                for sector in range(SECTORS):
                    address = make_address(tag, bank, sector)
                    self.claim(source, address, FULL_MASK)
                    self.lines_of[source].append((address, FULL_MASK, True))
                self.private_lines[source].append(make_address(tag, bank, 0))

        # share hot lines byte by byte, so conflict records happen in one sector
        for bank in (1, 4, 6):
            tag = self.new_tag()
            group = self.random.sample(range(SOURCES), 4)
            for index, source in enumerate(group):
                mask = sum(1 << i for i in range(SECTOR_BYTES) if i % 4 == index)
                for sector in range(SECTORS):
                    address = make_address(tag, bank, sector)
                    self.claim(source, address, mask)
                    self.lines_of[source].extend([(address, mask, False)] * 4)

        # share hot lines sector by sector, so probes of them stay exact
        for bank in (0, 3, 7):
            tag = self.new_tag()
            group = self.random.sample(range(SOURCES), 4)
            for sector, source in enumerate(group):
                address = make_address(tag, bank, sector)
                self.claim(source, address, FULL_MASK)
                self.lines_of[source].extend([(address, FULL_MASK, True)] * 4)

    def add(self, request, expect):
        self.requests.append(request)
        self.expects.append(expect)

    def store(self, source, address, allowed, probe_ok):
        if self.random.random() < 0.3:
            mask = allowed
        else:
            mask = 0
            while mask == 0:
                mask = allowed & self.random.getrandbits(SECTOR_BYTES)
        data = bytes(self.random.getrandbits(8) if (mask >> i) & 1 else 0
                     for i in range(SECTOR_BYTES))
        scope = self.random.choice((WORKGROUP, DEVICE, SYSTEM))
        port = self.port_of(source)
        self.add(Request(port, STORE, address, data, mask, source, scope),
                 Response(port, ACK, address, bytes(SECTOR_BYTES), 0, source, scope))
        key = (source, sector_address(address))
        for i in mask_bytes(mask):
            if self.owner.get(sector_address(address) + i) != source:
                raise AssertionError("store to a byte of another source")
            self.latest[sector_address(address) + i] = data[i]
        self.written[key] = self.written.get(key, 0) | mask
        if probe_ok and key not in self.probe_sectors[source]:
            self.probe_sectors[source].append(key)

    def probe(self, source):
        key = self.random.choice(self.probe_sectors[source])
        address = key[1]
        mask = self.written[key]
        data = bytes(self.latest[address + i] if (mask >> i) & 1 else 0
                     for i in range(SECTOR_BYTES))
        port = self.port_of(source)
        self.add(Request(port, PROBE, address, bytes(SECTOR_BYTES), 0, source, 0),
                 Response(port, PROBE_DATA, address, data, mask, source, 0))

    def fence(self, source, scope):
        port = self.port_of(source)
        self.add(Request(port, FENCE, 0, bytes(SECTOR_BYTES), 0, source, scope),
                 Response(port, FENCE_DONE, 0, bytes(SECTOR_BYTES), 0, source, scope))

    def full_line(self, source):
        # write every sector of one private line with full masks
        base = self.random.choice(self.private_lines[source])
        for sector in range(SECTORS):
            self.store(source, base | (sector << 5), FULL_MASK, True)

    def build(self):
        self.plan_address_space()
        while len(self.requests) < self.total:
            source = self.random.randrange(SOURCES)
            choice = self.random.random()
            if choice < 0.55:
                address, allowed, probe_ok = self.random.choice(self.lines_of[source])
                self.store(source, address, allowed, probe_ok)
            elif choice < 0.58:
                self.full_line(source)
            elif choice < 0.83 and self.probe_sectors[source]:
                self.probe(source)
            else:
                self.fence(source, self.random.choice((WORKGROUP, DEVICE, SYSTEM)))
        del self.requests[self.total:]
        del self.expects[self.total:]

    def final_memory(self):
        sectors = {}
        for (source, address), mask in self.written.items():
            sectors[address] = sectors.get(address, 0) | mask
        result = []
        for address in sorted(sectors):
            mask = sectors[address]
            data = bytes(self.latest[address + i] if (mask >> i) & 1 else 0
                         for i in range(SECTOR_BYTES))
            result.append((address, data, mask))
        return result


def check_against_model(builder):
    """Run the trace through the model and compare it with the expectations."""
    model = StoreBuffer()
    for request, expect in zip(builder.requests, builder.expects):
        response = model.request(request)
        if response.kind != expect.kind or response.source != expect.source:
            raise AssertionError(f"response kind or source differs at {request}")
        if request.kind == PROBE:
            if response.mask & ~expect.mask:
                raise AssertionError(f"probe mask not within the expected bytes at {request}")
            for i in mask_bytes(response.mask):
                if response.data[i] != expect.data[i]:
                    raise AssertionError(f"probe byte {i} differs at {request}")
    model.flush()
    for address, data, mask in builder.final_memory():
        word, written = model.memory.read(address)
        if written != mask:
            raise AssertionError(f"memory mask differs at {address:#x}")
        for i in mask_bytes(mask):
            if word[i] != data[i]:
                raise AssertionError(f"memory byte differs at {address + i:#x}")
    return model


def write_cases(builder, out, seed):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    title = f"// generated by model/sortie_model.py --seed {seed}\n"

    lines = [pack(*request) for request in builder.requests]
    lines.append(pack(END_PORT, 0, 0, bytes(SECTOR_BYTES), 0, 0, 0))
    (out / "model_requests.hex").write_text(title + "\n".join(lines) + "\n")

    lines = [pack(*expect) for expect in builder.expects]
    (out / "model_expect.hex").write_text(title + "\n".join(lines) + "\n")

    lines = [pack(0, 0, address, data, mask, 0, 0, low_bits=16)
             for address, data, mask in builder.final_memory()]
    lines.append(pack(END_PORT, 0, 0, bytes(SECTOR_BYTES), 0, 0, 0, low_bits=16))
    (out / "model_memory.hex").write_text(title + "\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sortie-SB reference model and case generator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--requests", type=int, default=2000)
    args = parser.parse_args(argv)

    print(f"building trace, seed {args.seed}, {args.requests} requests")
    builder = TraceBuilder(args.seed, args.requests)
    builder.build()

    kinds = collections.Counter(request.kind for request in builder.requests)
    scopes = collections.Counter(request.scope for request in builder.requests
                                 if request.kind == FENCE)
    banks = collections.Counter(bank_of(request.address) for request in builder.requests
                                if request.kind != FENCE)
    print(f"  stores {kinds[STORE]}, probes {kinds[PROBE]}, fences {kinds[FENCE]}"
          f" (workgroup {scopes[WORKGROUP]}, device {scopes[DEVICE]}, system {scopes[SYSTEM]})")
    print(f"  requests per bank {[banks[b] for b in range(BANKS)]}")

    print("checking the trace against the model")
    model = check_against_model(builder)
    print(f"  conflict records made {sum(bank.conflicts for bank in model.banks)}")

    write_cases(builder, args.out, args.seed)
    print(f"wrote {len(builder.requests)} requests and {len(builder.final_memory())}"
          f" memory sectors to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
