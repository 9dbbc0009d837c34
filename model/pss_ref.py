#!/usr/bin/env python3
import math
import random
import sys
from collections import Counter, deque

PIPES = 4
BEAT_BYTES = 16
WORD_BYTES = 64
FIFO_WORDS = 64
DESCRIPTORS = 16
HOLD_CELLS = 256
STAGES = 2
BUILD_CYCLES = 24
IDLE, BUILDING, WAITING, DUE, RELEASING, GUARD = range(6)


# CHECKSUMS

def ones_sum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def put16(row, offset, value):
    row[offset] = value >> 8
    row[offset + 1] = value & 0xFF


def build_marker(template, ipv6, teid):
    """Finished end marker of a context: 64 bytes and the number of valid bytes."""
    row = bytearray(template[:64])
    if not ipv6:
        put16(row, 2, 36)
        put16(row, 24, 16)
        put16(row, 26, 0)
        row[29] = 0xFE
        put16(row, 30, 0)
        row[32:36] = teid.to_bytes(4, "big")
        row[36:] = bytes(28)
        put16(row, 10, 0)
        put16(row, 10, checksum(row[0:20]))
        return bytes(row), 36
    put16(row, 4, 16)
    put16(row, 44, 16)
    put16(row, 46, 0)
    row[49] = 0xFE
    put16(row, 50, 0)
    row[52:56] = teid.to_bytes(4, "big")
    row[56:] = bytes(8)
    pseudo = bytes(row[8:40]) + bytes([0, 16, 0, 17]) + bytes(row[40:56])
    value = checksum(pseudo)
    put16(row, 46, value if value else 0xFFFF)
    return bytes(row), 56


# PACKETS

class Packet:
    def __init__(self, pipe, sequence, far=0, version=0, length=64, barrier=False):
        self.pipe = pipe
        self.sequence = sequence
        self.far = far
        self.version = version
        self.length = 0 if barrier else length
        self.barrier = barrier
        self.beats = 1 if barrier else -(-length // BEAT_BYTES)
        self.words = 0 if barrier else -(-length // WORD_BYTES)

    def __repr__(self):
        kind = "barrier" if self.barrier else f"{self.length}B"
        return f"p{self.pipe}.{self.sequence}(far {self.far} v{self.version} {kind})"


class Descriptor:
    def __init__(self, packet, cycle):
        self.packet = packet
        self.first_cycle = cycle
        self.complete = packet.barrier


# INGRESS GEARBOX

class Ingress:
    """One pipe: packer, word entries in flops, single-port word FIFO and head register. The entries hold the word
    being packed, finished words waiting for the FIFO and words read ahead from every eighth FIFO address."""

    def __init__(self, entries):
        self.entries = entries
        self.descriptors = deque()
        self.packing = None
        self.packed_beats = 0
        self.buffer = deque()
        self.fifo = deque()
        self.write_address = 0
        self.ahead = 0
        self.head = None
        self.backpressure = Counter()

    def held(self):
        return len(self.buffer) + self.ahead + (self.packing is not None)

    def ready(self):
        return self.held() < self.entries and len(self.descriptors) < DESCRIPTORS

    def full(self):
        return self.held() == self.entries and len(self.fifo) == FIFO_WORDS

    def refuse(self):
        if len(self.descriptors) == DESCRIPTORS:
            self.backpressure["descriptors full"] += 1
        elif len(self.fifo) == FIFO_WORDS:
            self.backpressure["FIFO full"] += 1
        else:
            self.backpressure["word buffer full"] += 1

    def pop_word(self):
        word = self.head
        self.head = None
        return word

    # The FIFO has one port: a read for the head goes first, then a write, then a read ahead. A word read ahead is
    # later sent from its entry, which leaves the port free for a write in that cycle. Each FIFO slot is a list of
    # word, address and whether the word is held in an entry.
    def move_words(self):
        port_free = True
        if self.head is None and self.fifo:
            word, _, ahead = self.fifo.popleft()
            self.head = word
            if ahead:
                self.ahead -= 1
            else:
                port_free = False
        elif self.head is None and self.buffer:
            self.head = self.buffer.popleft()
        if not port_free:
            return
        if self.buffer and len(self.fifo) < FIFO_WORDS:
            self.fifo.append([self.buffer.popleft(), self.write_address, False])
            self.write_address = (self.write_address + 1) % FIFO_WORDS
            return
        if self.held() < self.entries - 1:
            for slot in self.fifo:
                if slot[1] % 8 == 7 and not slot[2]:
                    slot[2] = True
                    self.ahead += 1
                    break

    def accept(self, packet, cycle):
        if self.packing is not packet:
            self.packing = packet
            self.packed_beats = 0
            self.descriptors.append(Descriptor(packet, cycle))
        self.packed_beats += 1
        if packet.barrier:
            self.packing = None
            return
        last = self.packed_beats == packet.beats
        if last or self.packed_beats % 4 == 0:
            index = (self.packed_beats - 1) // 4
            word = (packet, index, last)
            if self.head is None and not self.fifo and not self.buffer:
                self.head = word
            else:
                self.buffer.append(word)
            for descriptor in self.descriptors:
                if descriptor.packet is packet:
                    descriptor.complete = last
        if last:
            self.packing = None


# HANDOVER CONTEXTS AND HOLD BUFFER

class Context:
    def __init__(self, far, old_version, new_version, ipv6, teid, template):
        self.far = far
        self.old_version = old_version
        self.new_version = new_version
        self.marker, self.keep = build_marker(template, ipv6, teid)
        self.state = BUILDING
        self.timer = BUILD_CYCLES
        self.mask = 0
        self.count = 0
        self.timed_out = False
        self.queue = deque()

    def matching(self):
        return self.state in (WAITING, DUE, RELEASING)


class Park:
    def __init__(self, pipe, index, packet):
        self.pipe = pipe
        self.context = index
        self.packet = packet
        self.cells = []
        self.dropping = False
        self.started = False


# BLOCK

class Block:
    def __init__(self, entries=10, hold_cells=HOLD_CELLS, contexts=32,
                 tick_cycles=0, timeout_ticks=1000, guard_ticks=100):
        self.pipes = [Ingress(entries) for _ in range(PIPES)]
        self.contexts = [None] * contexts
        self.free_cells = hold_cells
        self.tick_cycles = tick_cycles
        self.timeout_ticks = timeout_ticks
        self.guard_ticks = guard_ticks
        self.cycle = 0
        self.prescaler = 0
        self.parks = deque()
        self.release = None
        self.grant = None
        self.next_pipe = 0
        self.next_release = 0
        self.completions = []
        self.timeouts = deque()
        self.reading = None
        self.staged = deque()
        self.output = []
        self.trains = []
        self.events = Counter()
        self.beats = 0

    # CONTROL
    def create(self, index, far, old_version, new_version, ipv6=False, teid=0, template=bytes(64)):
        live = [c for c in self.contexts if c is not None and c.state in (BUILDING, WAITING, DUE, RELEASING)]
        if (index >= len(self.contexts) or self.contexts[index] is not None
                or any(c.far == far for c in live) or old_version == new_version):
            return False
        self.contexts[index] = Context(far, old_version, new_version, ipv6, teid, template)
        return True

    def status(self, index):
        context = self.contexts[index]
        return None if context is None else (context.state, context.timed_out, context.mask, context.count)

    def match(self, packet):
        for index, context in enumerate(self.contexts):
            if context is not None and context.matching() and context.far == packet.far:
                return index
        return None

    def parked_on(self, pipe):
        return any(park.pipe == pipe for park in self.parks)

    # ONE CYCLE
    def step(self, offers):
        """offers[p] is the packet whose next beat pipe p presents this cycle, or None."""
        ready = [ingress.ready() for ingress in self.pipes]
        self.tick()
        self.move_egress()
        self.move_park()
        for ingress in self.pipes:
            ingress.move_words()
        for p, ingress in enumerate(self.pipes):
            if offers[p] is None:
                continue
            if ready[p]:
                ingress.accept(offers[p], self.cycle)
                offers[p] = None
            else:
                ingress.refuse()
        self.classify()
        self.read_markers()
        if self.grant is None:
            self.pick_grant()
        self.close_contexts()
        if self.parks and self.release is None and not self.parks[0].started:
            self.parks[0].started = True
        self.cycle += 1

    def tick(self):
        for context in self.contexts:
            if context is not None and context.state == BUILDING:
                context.timer -= 1
                if context.timer == 0:
                    context.state = WAITING
                    context.timer = self.timeout_ticks
        if self.prescaler < self.tick_cycles:
            self.prescaler += 1
            return
        self.prescaler = 0
        for index, context in enumerate(self.contexts):
            if context is None or context.state not in (WAITING, GUARD):
                continue
            context.timer = max(context.timer - 1, 0)
            if context.timer:
                continue
            if context.state == GUARD:
                self.contexts[index] = None
            elif index not in self.completions:
                # a completion waiting at the heads stops the timer like a full mask
                context.state = DUE
                context.timed_out = True
                self.timeouts.append(index)
                self.events["timeout"] += 1

    # EGRESS HEAD
    def classify(self):
        barriers = {}
        for p, ingress in enumerate(self.pipes):
            if not ingress.descriptors:
                continue
            descriptor = ingress.descriptors[0]
            packet = descriptor.packet
            index = self.match(packet)
            context = None if index is None else self.contexts[index]
            if packet.barrier:
                if context is not None and context.state == WAITING and packet.version == context.new_version:
                    barriers.setdefault(index, []).append(p)
                else:
                    ingress.descriptors.popleft()
                    self.events["stray barrier"] += 1
            elif context is not None and packet.version == context.new_version:
                if context.state in (WAITING, DUE) and not self.parked_on(p):
                    ingress.descriptors.popleft()
                    context.count += 1
                    self.parks.append(Park(p, index, packet))
                    self.events["parked"] += 1

        full = (1 << PIPES) - 1
        for index, pipes in barriers.items():
            context = self.contexts[index]
            merged = context.mask
            for p in pipes:
                merged |= 1 << p
            if merged != full:
                context.mask = merged
                for p in pipes:
                    self.pipes[p].descriptors.popleft()
            elif index not in self.completions:
                self.completions.append(index)

        # a completing barrier stays at its head until the marker read can start, oldest first
        if self.reading is None and len(self.staged) < STAGES:
            if self.completions:
                index = self.completions.pop(0)
                context = self.contexts[index]
                for p in barriers.get(index, []):
                    self.pipes[p].descriptors.popleft()
                context.mask = full
                context.state = DUE
                self.reading = [index, 2]
            elif self.timeouts:
                self.reading = [self.timeouts.popleft(), 2]

    def read_markers(self):
        if self.reading is None:
            return
        self.reading[1] -= 1
        if self.reading[1] == 0:
            self.staged.append(self.reading[0])
            self.reading = None

    def forwardable(self, p):
        ingress = self.pipes[p]
        if not ingress.descriptors or self.parked_on(p):
            return None
        descriptor = ingress.descriptors[0]
        if descriptor.packet.barrier:
            return None
        index = self.match(descriptor.packet)
        if index is not None:
            context = self.contexts[index]
            if descriptor.packet.version == context.new_version:
                return None
        return descriptor

    def pick_grant(self):
        if self.staged:
            index = self.staged.popleft()
            context = self.contexts[index]
            context.state = RELEASING
            self.grant = Grant("marker", index, words=1)
            self.output.append((self.cycle, "marker", index, context.marker[:context.keep]))
            self.events["marker"] += 1
            return

        if self.parks:
            releasing = []
        else:
            releasing = [i for i, c in enumerate(self.contexts) if c is not None and c.state == RELEASING and c.queue]
        if releasing:
            order = sorted(releasing, key=lambda i: (i - self.next_release) % len(self.contexts))
            index = order[0]
            self.next_release = index + 1
            packet, cells = self.contexts[index].queue.popleft()
            self.release = Grant("hold", index, words=cells, packet=packet)
            self.grant = self.release
            self.output.append((self.cycle, "released", packet))
            return

        marker_waiting = self.reading is not None or any(
            c is not None and c.state == DUE for c in self.contexts)
        candidates = []
        for k in range(PIPES):
            p = (self.next_pipe + k) % PIPES
            descriptor = self.forwardable(p)
            if descriptor is not None:
                candidates.append((p, descriptor))
        complete = [(p, d) for p, d in candidates if d.complete]
        incomplete = [(p, d) for p, d in candidates if not d.complete]
        if marker_waiting:
            # only packets that end before the marker is staged, and no cut-through
            remaining = self.reading[1] if self.reading is not None else 0
            complete = [(p, d) for p, d in complete if d.packet.words <= remaining]
            incomplete = []
        # A full pipe's head is complete unless words of an earlier packet still fill the pipe, so a full pipe
        # forces a cut-through of its own head only. Any other incomplete packet waits for complete ones.
        blocked = [(p, d) for p, d in incomplete if self.pipes[p].full()]
        if blocked:
            chosen = min(blocked, key=lambda item: item[1].first_cycle)
        elif complete:
            chosen = complete[0]
        elif incomplete:
            chosen = min(incomplete, key=lambda item: item[1].first_cycle)
        else:
            return
        p, descriptor = chosen
        self.next_pipe = (p + 1) % PIPES
        self.pipes[p].descriptors.popleft()
        self.grant = Grant("pipe", p, words=descriptor.packet.words, packet=descriptor.packet)
        self.output.append((self.cycle, "forwarded", descriptor.packet))
        index = self.match(descriptor.packet)
        if index is not None and descriptor.packet.version != self.contexts[index].old_version:
            self.events["unknown version"] += 1
        self.events["forwarded"] += 1

    def move_egress(self):
        grant = self.grant
        if grant is None:
            return
        if grant.kind == "pipe":
            ingress = self.pipes[grant.source]
            if ingress.head is None or ingress.head[0] is not grant.packet:
                return
            ingress.pop_word()
        elif grant.kind == "hold":
            self.free_cells += 1
        self.beats += 1
        if grant.first is None:
            grant.first = self.cycle
        grant.words -= 1
        if grant.words == 0:
            self.trains.append((grant.first, self.cycle - grant.first + 1))
            if grant.kind == "hold":
                self.contexts[grant.source].count -= 1
                self.events["released"] += 1
                self.release = None
            self.grant = None
            self.pick_grant()

    # HOLD QUEUE MANAGER
    def move_park(self):
        if not self.parks or not self.parks[0].started:
            return
        park = self.parks[0]
        ingress = self.pipes[park.pipe]
        if ingress.head is None or ingress.head[0] is not park.packet:
            return
        _, _, last = ingress.pop_word()
        if not park.dropping and self.free_cells:
            self.free_cells -= 1
            park.cells.append(1)
        else:
            park.dropping = True
        if not last:
            return
        self.parks.popleft()
        context = self.contexts[park.context]
        if park.dropping:
            self.free_cells += len(park.cells)
            context.count -= 1
            self.events["dropped"] += 1
        else:
            context.queue.append((park.packet, len(park.cells)))

    def close_contexts(self):
        for context in self.contexts:
            if context is not None and context.state == RELEASING and context.count == 0:
                context.state = GUARD
                context.timer = self.guard_ticks


class Grant:
    def __init__(self, kind, source, words, packet=None):
        self.kind = kind
        self.source = source
        self.words = words
        self.packet = packet
        self.first = None


# TRAFFIC

class Source:
    """Offers the beats of a list of packets, one beat a cycle, after an idle delay. With a load below one, it
    pauses after each packet so that the four pipes together ask for that share of one egress word a cycle."""

    def __init__(self, packets, delay=0, load=None):
        self.packets = deque(packets)
        self.delay = delay
        self.load = load
        self.pause = 0.0
        self.offered = 0
        self.beats_left = self.packets[0].beats if self.packets else 0

    def offer(self):
        if self.delay:
            self.delay -= 1
            return None
        if not self.packets:
            return None
        self.offered += 1
        return self.packets[0]

    def taken(self):
        self.beats_left -= 1
        if self.beats_left:
            return
        packet = self.packets.popleft()
        if self.load is not None:
            self.pause += PIPES * packet.words / self.load - packet.beats
            self.delay = max(0, math.floor(self.pause))
            self.pause -= self.delay
        self.beats_left = self.packets[0].beats if self.packets else 0


def run(block, sources, cycles):
    for _ in range(cycles):
        offers = [source.offer() for source in sources]
        sent = list(offers)
        block.step(offers)
        for source, before, after in zip(sources, sent, offers):
            if before is not None and after is None:
                source.taken()
    return block


# BUFFER SIZING

def measure(entries, lengths, load, cycles, warmup, seed):
    """Egress beats per kcycle after the warmup, and backpressure as a share of the cycles a beat was offered."""
    generator = random.Random(seed)
    count = cycles // 4 + 8
    packets = [[Packet(p, n, length=lengths(generator)) for n in range(count)] for p in range(PIPES)]
    sources = [Source(list(packets[p]), load=load) for p in range(PIPES)]
    block = Block(entries=entries)
    run(block, sources, warmup)
    beats = block.beats
    run(block, sources, cycles - warmup)
    refused = sum(sum(ingress.backpressure.values()) for ingress in block.pipes)
    offered = sum(source.offered for source in sources)
    return 1000 * (block.beats - beats) // (cycles - warmup), refused, 100.0 * refused / offered


def overload(lengths, seed):
    """Backpressure at full rate that no buffer can avoid: the last word of a packet is partly empty, so four pipes
    at a beat a cycle can ask for more than one egress word a cycle."""
    generator = random.Random(seed)
    packets = [Packet(0, n, length=lengths(generator)) for n in range(10000)]
    beats = sum(packet.beats for packet in packets)
    words = sum(packet.words for packet in packets)
    return max(0.0, 100.0 * (1 - beats / (PIPES * words)))


def size_buffer():
    cycles = 30000
    warmup = 5000
    workloads = [("random 1 to 4096 B", lambda g: g.randint(1, 4096)), ("4096 B only", lambda g: 4096),
                 ("1500 B only", lambda g: 1500)]
    print(f"{cycles} cycles a run, egress beats per kcycle counted after the first {warmup}.")
    print("Full rate: every pipe offers a beat every cycle. Refused is the share of offered beats that found tready")
    print("low, against the share that the partly filled last word of each packet makes unavoidable.")
    print("99% load: each pipe pauses after a packet so that the four pipes ask for 0.99 egress words a cycle.")
    fits = {}
    for name, lengths in workloads:
        floor = overload(lengths, seed=0)
        print()
        print(f"{name}, unavoidable refusal at full rate {floor:.2f}%")
        print(f"{'N':>2} {'full rate beats/kcycle':>23} {'refused':>8} {'99% load beats/kcycle':>22} {'refused beats':>14}")
        for entries in range(6, 14):
            full_rate, _, share = measure(entries, lengths, None, cycles, warmup, seed=1)
            below, refused, _ = measure(entries, lengths, 0.99, cycles, warmup, seed=1)
            print(f"{entries:2} {full_rate:23} {share:7.2f}% {below:22} {refused:14}")
            if full_rate >= 1000 and share <= floor + 0.1 and refused == 0:
                fits.setdefault(name, entries)
    print()
    for name, _ in workloads:
        print(f"smallest N, {name}: {fits.get(name, 'none up to 13')}")
    return 0 if len(fits) == len(workloads) else 1


# SELF TEST

def expect(results, name, condition):
    results.append((name, bool(condition)))


def handover_traffic(block, old_packets, new_packets, barrier_pipes, length=256, far=7):
    sources = []
    for p in range(PIPES):
        packets = [Packet(p, n, far, 1, length) for n in range(old_packets)]
        if p in barrier_pipes:
            packets.append(Packet(p, old_packets, far, 2, barrier=True))
        packets += [Packet(p, old_packets + 1 + n, far, 2, length) for n in range(new_packets)]
        sources.append(Source(packets))
    return sources


def delivered(block):
    packets = [entry[2] for entry in block.output if entry[1] != "marker"]
    markers = [i for i, entry in enumerate(block.output) if entry[1] == "marker"]
    return packets, markers


def in_pipe_order(packets):
    last = {}
    for packet in packets:
        key = (packet.pipe, packet.far)
        if last.get(key, -1) >= packet.sequence:
            return False
        last[key] = packet.sequence
    return True


def selftest():
    results = []

    # RFC 1071 section 3: words 0001 f203 f4f5 f6f7 sum to 2ddf0, folded ddf2, checksum 220d
    example = bytes([0x00, 0x01, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7])
    expect(results, "RFC 1071 folded sum", ones_sum(example) == 0xDDF2)
    expect(results, "RFC 1071 checksum", checksum(example) == 0x220D)

    # IPv4: 4500 0024 0000 4000 4011 0000 0a00 0001 0a00 0002 sum to d938, checksum 26c7
    template = bytearray(64)
    template[0:20] = bytes.fromhex("45000000000040004011ffff0a0000010a000002")
    template[28] = 0x30
    marker, keep = build_marker(template, False, 0x12345678)
    expect(results, "IPv4 header checksum", marker[10:12] == bytes.fromhex("26c7"))
    expect(results, "IPv4 marker fields", keep == 36 and marker[2:4] == bytes.fromhex("0024")
           and marker[24:32] == bytes.fromhex("0010000030fe0000") and marker[32:36] == bytes.fromhex("12345678")
           and marker[36:] == bytes(28))
    expect(results, "IPv4 header verifies", ones_sum(marker[0:20]) == 0xFFFF)
    corrupted = bytearray(marker)
    corrupted[11] ^= 0x01
    expect(results, "a wrong IPv4 checksum is caught", ones_sum(corrupted[0:20]) != 0xFFFF)

    # IPv6: addresses 2001:db8::1 and ::2 give 2dba and 2dbb, length 0010, next header 0011, then
    # 0868 0868 0010 0000 30fe 0000 1234 5678; the sum 10620 folds to 0621, checksum f9de
    template = bytearray(64)
    template[0] = 0x60
    template[6] = 17
    template[7] = 64
    template[8:24] = bytes.fromhex("20010db8000000000000000000000001")
    template[24:40] = bytes.fromhex("20010db8000000000000000000000002")
    template[40:44] = bytes.fromhex("08680868")
    template[48] = 0x30
    marker, keep = build_marker(template, True, 0x12345678)
    expect(results, "IPv6 UDP checksum", marker[46:48] == bytes.fromhex("f9de"))
    expect(results, "IPv6 marker fields", keep == 56 and marker[4:6] == bytes.fromhex("0010")
           and marker[44:46] == bytes.fromhex("0010") and marker[49] == 0xFE and marker[56:] == bytes(8))
    pseudo = marker[8:40] + bytes([0, 16, 0, 17]) + marker[40:56]
    expect(results, "IPv6 UDP checksum verifies", ones_sum(pseudo) == 0xFFFF)

    # pass-through at full rate keeps each pipe's order and fills the egress
    rate, _, _ = measure(6, lambda g: g.randint(64, 1500), None, 6000, 2000, seed=5)
    expect(results, "pass-through fills the egress", rate >= 999)
    block = Block()
    run(block, [Source([Packet(p, n, length=64 * (n + 1)) for n in range(4)]) for p in range(PIPES)], 400)
    packets, _ = delivered(block)
    expect(results, "pass-through order", len(packets) == 16 and in_pipe_order(packets))

    # a complete 1500-byte packet leaves one word a cycle; it completes while pipe 1 holds the egress
    block = Block()
    run(block, [Source([Packet(0, 0, length=1500)], delay=1), Source([Packet(1, 0, length=4000)])]
        + [Source([])] * 2, 400)
    expect(results, "complete 1500-byte packet leaves in 24 cycles", block.trains[-1][1] == 24)

    # handover: old packets, barriers on every pipe, marker, then the new packets
    block = Block(guard_ticks=2000)
    expect(results, "create accepted", block.create(0, 7, 1, 2))
    run(block, [Source([])] * PIPES, 40)
    run(block, handover_traffic(block, 2, 3, range(PIPES)), 1500)
    packets, markers = delivered(block)
    position = [entry[1] for entry in block.output].index("marker")
    before = [entry[2] for entry in block.output[:position]]
    after = [entry[2] for entry in block.output[position + 1:]]
    expect(results, "one marker", len(markers) == 1)
    expect(results, "old before the marker", all(p.version == 1 for p in before) and len(before) == 8)
    expect(results, "new after the marker", all(p.version == 2 for p in after) and len(after) == 12)
    expect(results, "new packets in pipe order", in_pipe_order(after))
    expect(results, "not timed out", block.events["timeout"] == 0)
    expect(results, "context in guard", block.status(0)[0] == GUARD)
    expect(results, "create refused in guard", not block.create(0, 7, 2, 3))
    run(block, [Source([])] * PIPES, 2000)
    expect(results, "create accepted after guard", block.create(0, 7, 2, 3))

    # timeout: pipe 3 never delivers its barrier
    block = Block(timeout_ticks=300)
    block.create(1, 7, 1, 2)
    run(block, [Source([])] * PIPES, 40)
    run(block, handover_traffic(block, 1, 2, range(PIPES - 1)), 1500)
    packets, markers = delivered(block)
    expect(results, "timeout closes the handover", block.events["timeout"] == 1 and len(markers) == 1)
    expect(results, "timeout flag set", block.contexts[1] is None or block.contexts[1].timed_out)
    position = [entry[1] for entry in block.output].index("marker")
    expect(results, "new packets after a timed-out marker",
           all(entry[2].version == 1 for entry in block.output[:position]))

    # hold buffer full: parked packets that find no free cell are dropped and counted
    block = Block(hold_cells=30)
    block.create(2, 7, 1, 2)
    run(block, [Source([])] * PIPES, 40)
    run(block, handover_traffic(block, 0, 2, [0], length=1500), 2000)
    packets, markers = delivered(block)
    expect(results, "drops counted", block.events["dropped"] > 0)
    expect(results, "parked packets accounted",
           block.events["parked"] == block.events["released"] + block.events["dropped"])
    expect(results, "hold buffer empty again", block.free_cells == 30)

    failed = [name for name, passed in results if not passed]
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    print(f"{len(results) - len(failed)} of {len(results)} checks passed")
    return 1 if failed else 0


def main(argv):
    commands = {"size-buffer": size_buffer, "selftest": selftest}
    if len(argv) != 2 or argv[1] not in commands:
        print(f"usage: {argv[0]} size-buffer | selftest", file=sys.stderr)
        return 2
    return commands[argv[1]]()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
