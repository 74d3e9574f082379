import dataclasses
import re
from pathlib import Path

CLUSTERS = 4
ENTRIES_PER_WORD = 5
RUN_LIMIT = 15
PSUM_LIMIT = (1 << 23) - 1
BUFFER_WORDS = 1024
WEIGHT_WORDS = 256
ACT_LIST_WORDS = 128
STAGING_WORDS = 128
MESH_SIZE = 4
ID_MARK = 0x504543
WORD_MASK = (1 << 64) - 1

SIDES = ("n", "e", "s", "w")
SIDE_STEP = {"n": (0, -1), "e": (1, 0), "s": (0, 1), "w": (-1, 0)}

KIND_ACT_FILL = 0
KIND_WEIGHT_FILL = 1
KIND_OUTPUT = 2
KIND_DESCRIPTOR = 3
PORT_BUFFER = 4

OP_BUFFER_WRITE = 0
OP_SEND = 1
OP_STAGING_READ = 2
OP_BUFFER_READ = 3

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_EN = 0x00C
REG_LAYER = 0x010
REG_ACT = 0x014
REG_QUANT = 0x018
REG_PERF = 0x01C
REG_WLIST = 0x020
REG_OS_COUNT = (0x040, 0x044)

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_SAT = 1 << 2
STATUS_OS_FULL = (1 << 3, 1 << 4)

# A0 is the base revision; B1 adds the sticky STATUS.SAT
REVISIONS = ("a0", "b1")


def pes_per_cluster(package=None):
    """PES_PER_CLUSTER as the RTL package sets it."""
    package = package or Path(__file__).resolve().parent.parent / "rtl" / "pec_pkg.sv"
    found = re.search(r"PES_PER_CLUSTER\s*=\s*(\d+)", Path(package).read_text())
    if not found:
        raise ValueError(f"no PES_PER_CLUSTER in {package}")
    return int(found[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# list words

def pack_word(entries, end, filler=0):
    """One list word from up to five (value, run) entries. filler fills the bits of unused entries."""
    if len(entries) > ENTRIES_PER_WORD:
        raise ValueError("a list word holds five entries")
    word = 0
    for index in range(ENTRIES_PER_WORD):
        if index < len(entries):
            value, run = entries[index]
            if not 0 <= run <= RUN_LIMIT or not -128 <= value <= 127:
                raise ValueError(f"entry {entries[index]} does not fit")
            field = (run << 8) | (value & 0xFF)
        else:
            field = (filler >> (12 * index)) & 0xFFF
        word |= field << (12 * index)
    return word | len(entries) << 60 | int(end) << 63


def unpack_word(word):
    """(entries, end of list) of one list word."""
    count = (word >> 60) & 7
    if count > ENTRIES_PER_WORD:
        raise ValueError(f"word {word:016x} counts {count} entries")
    entries = []
    for index in range(count):
        field = (word >> (12 * index)) & 0xFFF
        entries.append((signed(field, 8), field >> 8))
    return entries, bool(word >> 63)


def list_word_mask(word):
    """The bits of a list word that carry meaning: its valid entries, count and end flag."""
    count = min((word >> 60) & 7, ENTRIES_PER_WORD)
    return ((1 << (12 * count)) - 1) | (0xF << 60)


def decode_list(words):
    """(coordinate, value) of every nonzero entry, up to the word with end-of-list set."""
    coordinate = -1
    pairs = []
    for word in words:
        entries, end = unpack_word(word)
        for value, run in entries:
            coordinate += 1 + run
            if value:
                pairs.append((coordinate, value))
        if end:
            break
    return pairs


def list_entries(pairs):
    """(value, run) entries for nonzero (coordinate, value) pairs in rising order, with value-0 entries of run 15 for long gaps."""
    entries = []
    coordinate = -1
    for position, value in pairs:
        if position <= coordinate or not value:
            raise ValueError("coordinates must rise and values must be nonzero")
        gap = position - coordinate - 1
        while gap > RUN_LIMIT:
            entries.append((0, RUN_LIMIT))
            gap -= RUN_LIMIT + 1
        entries.append((value, gap))
        coordinate = position
    return entries


def pack_list(entries, rng=None):
    """List words for entries. Without rng every word is full; with rng the counts, filler bits and empty words vary."""
    words = []
    index = 0
    while index < len(entries):
        count = ENTRIES_PER_WORD
        filler = 0
        if rng is not None:
            count = rng.choice((1, 2, 3, 4, 5, 5, 5)) if rng.random() > 0.05 else 0
            filler = rng.getrandbits(60)
        chunk = entries[index:index + count]
        index += len(chunk)
        words.append(pack_word(chunk, index >= len(entries), filler))
    if not words:
        words.append(pack_word([], True, rng.getrandbits(60) if rng is not None else 0))
    return words


def encode_list(pairs, rng=None):
    return pack_list(list_entries(pairs), rng)


def encode_outputs(values):
    """The encoder's list for one group of outputs."""
    return encode_list([(position, value) for position, value in enumerate(values) if value])


# accumulation and requantize

def saturate(value):
    return max(-PSUM_LIMIT, min(PSUM_LIMIT, value))


def requantize(total, scale, shift, zero):
    """(output, clipped) for one lane."""
    product = total * scale
    shifted = (product + (1 << (shift - 1))) >> shift if shift else product
    value = shifted + zero
    output = max(-128, min(127, value))
    return output, output != value


@dataclasses.dataclass
class WeightList:
    base: int = 0
    length: int = 0
    sram: int = 0

    @property
    def register(self):
        return (self.base & 0xFF) | (self.length & 0x1FF) << 8 | (self.sram & 1) << 24

    @property
    def words(self):
        return min(self.length & 0x1FF, WEIGHT_WORDS)


@dataclasses.dataclass
class Layer:
    """The layer registers as written. The properties give the values that the hardware acts on."""
    log2s: int = 0
    passes: int = 1
    groups: int = 1
    act_base: int = 0
    act_words: int = 0
    scale: int = 1
    shift: int = 0
    zero: int = 0
    weight_lists: list = dataclasses.field(default_factory=list)

    def registers(self, pes):
        lists = list(self.weight_lists) + [WeightList()] * (pes - len(self.weight_lists))
        writes = [
            (REG_LAYER, (self.log2s & 7) | (self.passes & 0xFF) << 8 | (self.groups & 0xFFFF) << 16),
            (REG_ACT, (self.act_base & 0x3FF) | (self.act_words & 0xFF) << 16),
            (REG_QUANT, (self.scale & 0xFFFF) | (self.shift & 0x1F) << 16 | (self.zero & 0xFF) << 24),
        ]
        return writes + [(REG_WLIST + 4 * pe, lists[pe].register) for pe in range(pes)]

    @property
    def slots(self):
        return 1 << min(self.log2s & 7, 5)

    @property
    def pass_count(self):
        return (self.passes & 0xFF) or 1

    @property
    def group_count(self):
        return (self.groups & 0xFFFF) or 1

    @property
    def list_words(self):
        return min(self.act_words & 0xFF, ACT_LIST_WORDS)

    def act_address(self, pass_number, cluster):
        return (self.act_base + (CLUSTERS * pass_number + cluster) * self.list_words) % BUFFER_WORDS

    def weight_address(self, pe, pass_index):
        entry = self.weight_lists[pe] if pe < len(self.weight_lists) else WeightList()
        return entry.sram, (entry.base + pass_index * entry.words) % WEIGHT_WORDS, entry.words


@dataclasses.dataclass
class Group:
    sums: list
    outputs: list
    clipped: list
    words: list


@dataclasses.dataclass
class LayerResult:
    groups: list
    products: int
    pass_cycles: list

    @property
    def words(self):
        return [word for group in self.groups for word in group.words]

    @property
    def clipped(self):
        """Whether any requantize lane clipped in the layer."""
        return any(any(group.clipped) for group in self.groups)


class Unknown(Exception):
    """A word was used that the testbench has not written since the last reset."""


class StagingAmbiguous(Exception):
    """A layer ended exactly as a staging bank filled, which the specification leaves open."""


class Staging:
    """Output staging control: two banks, filled alternately by the encoder."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.bank = 0
        self.filling = []
        self.full = [False, False]
        self.counts = [0, 0]
        self.contents = [[None] * STAGING_WORDS, [None] * STAGING_WORDS]

    def _close(self):
        bank = self.bank
        words = self.filling
        self.contents[bank][:len(words)] = words
        self.counts[bank] = len(words)
        self.full[bank] = True
        self.bank ^= 1
        self.filling = []
        return bank, words

    def write_layer(self, words):
        """The fills that a layer's words close, as (bank, words), in order."""
        closed = []
        for word in words:
            self.filling.append(word)
            if len(self.filling) == STAGING_WORDS:
                closed.append(self._close())
        if self.filling:
            closed.append(self._close())
        elif words:
            raise StagingAmbiguous("the layer's last word filled the bank")
        return closed

    def read(self, bank, address, length, release):
        """Word pairs of a staging read, (low, high) with None for words never written."""
        pairs = []
        for index in range(length):
            low = (address + 2 * index) % STAGING_WORDS
            pairs.append((self.contents[bank][low], self.contents[bank][(low + 1) % STAGING_WORDS]))
        if release:
            self.full[bank] = False
        return pairs


class Tile:
    """One tile: global buffer, weight SRAMs, the layer datapath and output staging."""

    def __init__(self, pes, x=0, y=0, revision="a0"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision!r} is none of {', '.join(REVISIONS)}")
        self.pes = pes
        self.x = x
        self.y = y
        self.revision = revision
        self.staging = Staging()
        self.core_reset()

    def core_reset(self):
        self.buffer = [None] * BUFFER_WORDS
        self.weights = [[[None] * WEIGHT_WORDS for _ in range(2)] for _ in range(CLUSTERS)]
        self.staging.reset()
        self.saturated = False

    def cfg_reset(self):
        self.saturated = False

    # registers

    @property
    def status_sat(self):
        """STATUS bit 2 once the last layer has ended: the sticky flag in B1, always 0 in A0."""
        return STATUS_SAT if self.saturated else 0

    def write_status(self, value, strobe=0xF):
        """A STATUS write. In B1 a one in bit 2 clears the flag; in A0 the bit ignores writes."""
        if self.revision == "b1" and strobe & 1 and value & STATUS_SAT:
            self.saturated = False

    # memories

    def write_buffer(self, address, words):
        for index, word in enumerate(words):
            self.buffer[(address + index) % BUFFER_WORDS] = word & WORD_MASK

    def read_buffer(self, address, length):
        pairs = []
        for index in range(length):
            low = (address + 2 * index) % BUFFER_WORDS
            pairs.append((self.buffer[low], self.buffer[(low + 1) % BUFFER_WORDS]))
        return pairs

    def write_weights(self, cluster, sram, address, words):
        for index, word in enumerate(words):
            self.weights[cluster][sram][(address + index) % WEIGHT_WORDS] = word & WORD_MASK

    def receive(self, packet):
        """A packet that the router delivers inside this tile."""
        exit = route(self.x, self.y, packet.dst_x, packet.dst_y, packet.dst_port)
        if exit == "gb":
            self.write_buffer(packet.header & 0x3FF, packet.data)
        elif packet.kind == KIND_WEIGHT_FILL:
            self.write_weights(int(exit[1]), (packet.header >> 8) & 1, packet.header & 0xFF, packet.data)
        elif packet.kind == KIND_ACT_FILL:
            raise ValueError("activation fills from outside are not modelled")
        return exit

    def _words(self, memory, address, length, size, what):
        words = [memory[(address + index) % size] for index in range(length)]
        try:
            end = next(index for index, word in enumerate(words) if word is not None and word >> 63)
        except StopIteration:
            end = length - 1
        if any(word is None for word in words[:end + 1]):
            raise Unknown(f"{what} at {address} is not written")
        return words[:end + 1]

    # datapath

    def run_layer(self, layer):
        slots = layer.slots
        groups = []
        products = 0
        pass_cycles = []
        for group in range(layer.group_count):
            psum = [[[0] * slots for _ in range(self.pes)] for _ in range(CLUSTERS)]
            written = [[[False] * slots for _ in range(self.pes)] for _ in range(CLUSTERS)]
            for pass_index in range(layer.pass_count):
                pass_number = group * layer.pass_count + pass_index
                longest = 0
                for cluster in range(CLUSTERS):
                    act_words = layer.list_words
                    acts = {}
                    if act_words:
                        words = self._words(self.buffer, layer.act_address(pass_number, cluster), act_words, BUFFER_WORDS,
                                            f"activation list of cluster {cluster}, pass {pass_number}")
                        acts = dict(decode_list(words))
                    for pe in range(self.pes):
                        sram, base, length = layer.weight_address(pe, pass_index)
                        weights = []
                        if length:
                            words = self._words(self.weights[cluster][sram], base, length, WEIGHT_WORDS,
                                                f"weight list of cluster {cluster} PE {pe}, pass {pass_index}")
                            weights = decode_list(words)
                        longest = max(longest, (len(weights) + len(acts)) // 2 + 1)
                        for coordinate, weight in weights:
                            activation = acts.get(coordinate >> (slots.bit_length() - 1))
                            if activation is None:
                                continue
                            slot = coordinate & (slots - 1)
                            product = weight * activation
                            if written[cluster][pe][slot]:
                                psum[cluster][pe][slot] = saturate(psum[cluster][pe][slot] + product)
                            else:
                                psum[cluster][pe][slot] = product
                                written[cluster][pe][slot] = True
                            products += 1
                pass_cycles.append(longest + layer.list_words)
            groups.append(self._finish_group(layer, psum))
        result = LayerResult(groups, products, pass_cycles)
        if self.revision == "b1" and result.clipped:
            self.saturated = True
        return result

    def _finish_group(self, layer, psum):
        sums, outputs, clipped = [], [], []
        for slot in range(layer.slots):
            for pe in range(self.pes):
                total = sum(psum[cluster][pe][slot] for cluster in range(CLUSTERS))
                output, clip = requantize(total, layer.scale & 0xFFFF, layer.shift & 0x1F, signed(layer.zero, 8))
                sums.append(total)
                outputs.append(output)
                clipped.append(clip)
        return Group(sums, outputs, clipped, encode_outputs(outputs))

    def layer(self, layer):
        """Run a layer and write its output to staging: (result, fills)."""
        result = self.run_layer(layer)
        return result, self.staging.write_layer(result.words)


# mesh

def make_flit(data, dst_x, dst_y, dst_port, kind, last):
    return (data & WORD_MASK) | dst_x << 64 | dst_y << 66 | dst_port << 68 | kind << 71 | int(last) << 74


def flit_fields(flit):
    return {"data": flit & WORD_MASK, "dst_x": (flit >> 64) & 3, "dst_y": (flit >> 66) & 3,
            "dst_port": (flit >> 68) & 7, "kind": (flit >> 71) & 7, "last": bool(flit >> 74)}


@dataclasses.dataclass
class Packet:
    dst_x: int
    dst_y: int
    dst_port: int
    kind: int
    header: int
    data: list = dataclasses.field(default_factory=list)
    # bits 73:64 of each data flit, where they differ from the header's; the router routes by the header alone
    data_routes: list = None

    def flits(self):
        words = [self.header] + list(self.data)
        flits = [make_flit(word, self.dst_x, self.dst_y, self.dst_port, self.kind, index == len(words) - 1)
                 for index, word in enumerate(words)]
        if self.data_routes is not None:
            for index, route_bits in enumerate(self.data_routes):
                flit = flits[index + 1]
                flits[index + 1] = (flit & ~(0x3FF << 64)) | (route_bits & 0x3FF) << 64
        return flits


def route(x, y, dst_x, dst_y, dst_port):
    """The router output that a packet takes: a side, a cluster (c0 to c3) or the global buffer (gb). x first, then y."""
    if dst_x > x:
        return "e"
    if dst_x < x:
        return "w"
    if dst_y > y:
        return "s"
    if dst_y < y:
        return "n"
    return f"c{dst_port}" if dst_port < CLUSTERS else "gb"


def neighbour(x, y, side):
    step_x, step_y = SIDE_STEP[side]
    x, y = x + step_x, y + step_y
    return (x, y) if 0 <= x < MESH_SIZE and 0 <= y < MESH_SIZE else None


class Mesh:
    """The 4 x 4 array at packet level."""

    def __init__(self, pes):
        self.tiles = {(x, y): Tile(pes, x, y) for x in range(MESH_SIZE) for y in range(MESH_SIZE)}

    def path(self, x, y, packet):
        """[(x, y, output)] from the tile where the packet enters to the one that delivers it."""
        hops = []
        while True:
            exit = route(x, y, packet.dst_x, packet.dst_y, packet.dst_port)
            hops.append((x, y, exit))
            if exit not in SIDES:
                return hops
            x, y = neighbour(x, y, exit)

    def deliver(self, x, y, packet):
        hops = self.path(x, y, packet)
        last_x, last_y, _ = hops[-1]
        self.tiles[(last_x, last_y)].receive(packet)
        return hops


def expected_streams(x, y, injections):
    """{output: {source: [flits]}} for (source, packet) pairs in the order each source sends them."""
    streams = {}
    for source, packet in injections:
        exit = route(x, y, packet.dst_x, packet.dst_y, packet.dst_port)
        streams.setdefault(exit, {}).setdefault(source, []).extend(packet.flits())
    return streams


def check_stream(expected, observed):
    """Whether flits seen at one output are whole packets, each source's in order. expected is {source: [flits]}."""
    queues = {source: list(flits) for source, flits in expected.items()}
    owner = None
    for flit in observed:
        if owner is None:
            owner = next((source for source, queue in queues.items() if queue and queue[0] == flit), None)
            if owner is None:
                return False
        if not queues[owner] or queues[owner][0] != flit:
            return False
        queues[owner].pop(0)
        if flit >> 74:
            owner = None
    return owner is None and not any(queues.values())


# fabric commands

def fabric_header(op, length=0, address=0, release=False, route_bits=0, header_word=0):
    return op | (length & 0xFF) << 8 | (address & 0x3FF) << 16 | int(release) << 26 | (header_word & 0xFFFFFFFF) << 32 | (route_bits & 0x7FF) << 64


def pair_words(words):
    words = list(words) + [0] * (len(words) % 2)
    return [words[index] | words[index + 1] << 64 for index in range(0, len(words), 2)]


def buffer_write_command(address, words):
    if address % 2 or len(words) > 510:
        raise ValueError("buffer writes start at an even address and carry at most 510 words")
    pairs = pair_words(words)
    return [fabric_header(OP_BUFFER_WRITE, len(pairs), address)] + pairs


def send_command(packet):
    if packet.header >> 32 or len(packet.data) % 2 or len(packet.data) > 510:
        raise ValueError("a fabric packet has a 32-bit header word and an even number of data words, at most 510")
    route_bits = (packet.flits()[0] >> 64) & 0x3FF
    return [fabric_header(OP_SEND, len(packet.data) // 2, route_bits=route_bits, header_word=packet.header)] + pair_words(packet.data)


def staging_read_command(bank, address, length, release):
    return fabric_header(OP_STAGING_READ, length, (bank << 7) | (address & 0x7F), release)


def buffer_read_command(address, length):
    return fabric_header(OP_BUFFER_READ, length, address)


def weight_packet(x, y, cluster, sram, address, words):
    return Packet(x, y, cluster, KIND_WEIGHT_FILL, (sram << 8) | (address & 0xFF), list(words))


# estimates for the testbench's time-outs

def layer_cycles(layer, result):
    drain = 16 if layer.slots == 32 else 0
    return sum(result.pass_cycles) + layer.group_count * (layer.slots + drain + 40) + 200
