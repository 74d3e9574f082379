#!/usr/bin/env python3

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pec_model as model  # noqa: E402

OP_END = 0x00
OP_HEADER = 0x01
OP_AXI_WRITE = 0x02
OP_AXI_READ = 0x03
OP_FABRIC = 0x04
OP_FABRIC_SYNC = 0x05
OP_OUT_RAW = 0x06
OP_OUT_RAW_LOW = 0x07
OP_OUT_LIST = 0x08
OP_OUT_LIST_LOW = 0x09
OP_OUT_SYNC = 0x0A
OP_WAIT_STATUS = 0x0B
OP_WAIT_DONE = 0x0C
OP_WAIT = 0x0D
OP_MESH = 0x0E
OP_EXPECT = 0x0F
OP_MESH_SYNC = 0x10
OP_MESH_CONFIG = 0x11
OP_FABRIC_CONFIG = 0x12
OP_CORE_RESET = 0x13
OP_CFG_RESET = 0x14
OP_FIGURES = 0x15
OP_NOTE = 0x16
OP_SAME_CYCLE = 0x17
OP_DONE_RACE = 0x18
OP_EXPECT_IRQ = 0x19
OP_EXPECT_OUTSTANDING = 0x1A
OP_ROUND_ROBIN = 0x1B
OP_SAT = 0x1C
OP_SAT_RACE = 0x1D
OP_CORE_FIRST_READ = 0x1E
OP_QUEUES = 0x1F
OP_PEAK = 0x20

# a write of TEST_MODE_KEY to the spare register, with the level in bit 0, drives test_mode in the extra bench
REG_SPARE = 0xFF0
TEST_MODE_KEY = 0x7E57

# what STATUS.SAT must read in B1; A0 reads 0 throughout
SAT_CLEAR = 0
SAT_SET = 1
SAT_EITHER = 2

RACE_MEASURE = 0
RACE_CLEAR = 1
RACE_CHECK = 2

SIDE_INDEX = {"n": 0, "e": 1, "s": 2, "w": 3, "gb": 4}
EXIT_NONE = 4
MESH_CREDITS = 8
FLAG_STREAM = 1
FLAG_PROBE = 2
ALL_SIDES = 7
HOLD_ALL = 256


class Script:
    """Records of 136 bits: an operation in bits 135:128 and its operands below."""

    def __init__(self, name, pes, x=0, y=0):
        self.name = name
        self.pes = pes
        self.x = x
        self.y = y
        self.records = []
        self.cycles = 0
        self.flag = SAT_CLEAR
        # (clips, flag once DONE is seen) of the layer whose DONE is still to come
        self.layer = None

    def add(self, op, payload=0, cycles=0):
        self.records.append(op << 128 | payload)
        self.cycles += cycles

    def axi_write(self, address, data, strobe=0xF):
        self.add(OP_AXI_WRITE, (data & 0xFFFFFFFF) | address << 32 | strobe << 44, 16)

    def axi_read(self, address, expected, mask=0xFFFFFFFF):
        self.add(OP_AXI_READ, (expected & 0xFFFFFFFF) | address << 32 | (mask & 0xFFFFFFFF) << 64, 16)

    def fabric(self, words):
        for word in words:
            self.add(OP_FABRIC, word, 2)

    def fabric_sync(self, cycles=32):
        self.add(OP_FABRIC_SYNC, cycles, cycles)

    def expect_out(self, low, high, list_words):
        """One fab_out word; a half that is None is not compared."""
        if low is None:
            raise ValueError("a fab_out word needs its low half")
        if list_words:
            op = OP_OUT_LIST if high is not None else OP_OUT_LIST_LOW
        else:
            op = OP_OUT_RAW if high is not None else OP_OUT_RAW_LOW
        self.add(op, low | (high or 0) << 64, 2)

    def out_sync(self, timeout=20000):
        self.add(OP_OUT_SYNC, timeout)

    def wait_status(self, value, mask, timeout):
        self.add(OP_WAIT_STATUS, value | mask << 32 | timeout << 64)

    def wait_done(self, timeout, keep=False):
        self.add(OP_WAIT_DONE, timeout | int(keep) << 32, 48)
        if self.layer is not None:
            self.sat(self.layer[1])
            self.layer = None

    def sat(self, code):
        """What STATUS.SAT must read in B1 from here on."""
        if code != self.flag:
            self.flag = code
            self.add(OP_SAT, code)

    def layer_started(self, clips, flag_at_end):
        """Before START: a clip may set the flag at any cycle of the layer, and the model's flag holds from DONE on."""
        if clips:
            end = SAT_SET
        elif self.flag == SAT_EITHER:
            end = SAT_EITHER
        else:
            end = SAT_SET if flag_at_end else SAT_CLEAR
        if clips and self.flag != SAT_SET:
            self.sat(SAT_EITHER)
        self.layer = (clips, end)

    def flag_cleared(self):
        """After a write that clears SAT, or the release of a cfg_clk reset: a layer that clips and is still running can
        set the flag again at any cycle."""
        if self.layer is not None and self.layer[0]:
            self.layer = (True, SAT_EITHER)
            self.sat(SAT_EITHER)
        else:
            if self.layer is not None:
                self.layer = (False, SAT_CLEAR)
            self.sat(SAT_CLEAR)

    def wait(self, cycles):
        self.add(OP_WAIT, cycles, cycles)

    def mesh(self, side, flit, exit, flags=0, gap=0, dropped=False):
        """One flit on a mesh input after gap idle cycles. A dropped flit is cut by a reset before its gap ends."""
        self.add(OP_MESH, flit | SIDE_INDEX[side] << 76 | exit << 80 | flags << 84 | gap << 88, 3 if dropped else 3 + gap)

    def expect(self, source, flit, exit, flags=0):
        self.add(OP_EXPECT, flit | SIDE_INDEX[source] << 76 | exit << 80 | flags << 84)

    def mesh_sync(self, timeout=20000):
        self.add(OP_MESH_SYNC, timeout, 64)

    def mesh_config(self, side=ALL_SIDES, delay=1, hold_chance=0, hold_length=0):
        """Credit return on the mesh outputs: hold_chance is out of 256, and HOLD_ALL keeps every credit back."""
        self.add(OP_MESH_CONFIG, side | delay << 8 | (hold_chance & 0xFF) << 16 | hold_length << 24 | (hold_chance >> 8) << 32)

    def expect_outstanding(self, count, sides=model.SIDES):
        """Flits sent on each named mesh output whose credits are still held back."""
        mask = sum(1 << SIDE_INDEX[side] for side in sides)
        self.add(OP_EXPECT_OUTSTANDING, count | mask << 8)

    def fabric_config(self, idle_chance=0, stall_chance=0, stall_length=0):
        """Chances are out of 256; a stall chance of 256 holds fab_out_ready low."""
        self.add(OP_FABRIC_CONFIG, idle_chance | stall_chance << 16 | stall_length << 32)

    def core_reset(self, asserted, position=None):
        """The reset clears SAT once it reaches the top, a few cycles after the pin, and ends any layer."""
        payload = int(asserted)
        if position is not None:
            payload |= position[0] << 16 | position[1] << 18 | 1 << 20
        if asserted:
            self.layer = None
            self.sat(SAT_EITHER)
        self.add(OP_CORE_RESET, payload, 24)
        if not asserted:
            self.sat(SAT_CLEAR)

    def core_first_read(self):
        """A read of STATUS in the first cycle after the core_clk reset that has just been released."""
        self.add(OP_CORE_FIRST_READ, 0, 16)

    def cfg_reset(self, asserted, pending_read=False, status_first=False):
        """At the release, the first read (at t1 + 3) is of STATUS where status_first is set, else of ID."""
        if asserted:
            self.sat(SAT_EITHER)
        else:
            self.flag_cleared()
        self.add(OP_CFG_RESET, int(asserted) | int(pending_read) << 1 | int(status_first) << 2, 80)

    def figures(self):
        self.add(OP_FIGURES, 0, 32)

    def note(self, step):
        self.add(OP_NOTE, step)

    def same_cycle(self, address, data, readback):
        self.add(OP_SAME_CYCLE, data | address << 32 | readback << 64, 120)

    def done_race(self, offset=0, measure=False):
        self.add(OP_DONE_RACE, (offset & 0xFFFFFFFF) | int(measure) << 32, 400)

    def round_robin(self, sides=()):
        """Check that the named mesh outputs serve competing sources in turn."""
        self.add(OP_ROUND_ROBIN, sum(1 << SIDE_INDEX[side] for side in sides))

    def expect_irq(self, level):
        self.add(OP_EXPECT_IRQ, int(level), 4)

    def sat_race(self, mode, timeout=0):
        """START the layer whose registers are written and measure its last clip (RACE_MEASURE), or place a clear of SAT
        on that clip (RACE_CLEAR); RACE_CHECK asks that clears met clips on both of their edges. DONE and SAT are left
        clear."""
        self.add(OP_SAT_RACE, mode | timeout << 32, timeout // 3 + 200 if mode != RACE_CHECK else 0)
        self.flag = SAT_CLEAR
        self.layer = None

    def queues(self, judge):
        """Mark the count of grants to a PE queue one word from full, or judge the count since the mark."""
        self.add(OP_QUEUES, int(judge))

    def peak(self, entries):
        self.add(OP_PEAK, entries, 16)

    def test_mode(self, level):
        self.axi_write(REG_SPARE, TEST_MODE_KEY << 16 | int(level))

    def write(self, folder):
        # a closing read of STATUS, so that every run judges bit 2 at least once
        self.axi_read(model.REG_STATUS, 0, 0)
        watchdog = 2 * self.cycles + 20000
        header = OP_HEADER << 128 | watchdog | self.pes << 32 | self.x << 40 | self.y << 42
        lines = [f"// generated by tests/cases/gen_cases.py from model/pec_model.py for {self.pes} PEs per cluster; do not edit"]
        lines += [f"{record:034x}" for record in [header] + self.records + [OP_END << 128]]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        return len(self.records), watchdog


class Case:
    """A script and the model of the tile that it drives."""

    def __init__(self, name, pes, seed, x=0, y=0):
        self.script = Script(name, pes, x, y)
        # the B1 model, since A0 differs only in STATUS.SAT, which reads 0 there throughout
        self.tile = model.Tile(pes, x, y, revision="b1")
        self.pes = pes
        self.rng = random.Random(seed)
        self.tags = {}

    # memories

    def load_buffer(self, address, words):
        for start in range(0, len(words), 510):
            chunk = words[start:start + 510]
            self.script.fabric(model.buffer_write_command((address + start) % model.BUFFER_WORDS, chunk))
            self.tile.write_buffer(address + start, chunk + [0] * (len(chunk) % 2))

    def load_weights(self, cluster, sram, address, words):
        for start in range(0, len(words), 510):
            chunk = list(words[start:start + 510])
            chunk += [0] * (len(chunk) % 2)
            packet = model.weight_packet(self.tile.x, self.tile.y, cluster, sram, (address + start) % model.WEIGHT_WORDS, chunk)
            self.script.fabric(model.send_command(packet))
            self.tile.receive(packet)

    def read_buffer(self, address, length):
        self.script.fabric([model.buffer_read_command(address, length)])
        for low, high in self.tile.read_buffer(address, length):
            self.script.expect_out(low, high, False)

    def read_staging(self, bank, count, release=True):
        length = math.ceil(count / 2)
        self.script.fabric([model.staging_read_command(bank, 0, length, release)])
        for index, (low, high) in enumerate(self.tile.staging.read(bank, 0, length, release)):
            self.script.expect_out(low, high if 2 * index + 1 < count else None, True)

    # layers

    def set_layer(self, layer):
        for address, value in layer.registers(self.pes):
            self.script.axi_write(address, value)

    def start_layer(self, layer, write_registers=True):
        """Start a layer and return its fills. Their reading is left to the caller."""
        filling = len(self.tile.staging.filling)
        result = self.tile.run_layer(layer)
        if (filling + len(result.words)) % model.STAGING_WORDS == 0:
            raise model.StagingAmbiguous(f"{self.script.name}: a layer ends exactly on a bank boundary")
        fills = self.tile.staging.write_layer(result.words)
        if write_registers:
            self.set_layer(layer)
        self.script.layer_started(result.clipped, self.tile.status_sat)
        self.script.axi_write(model.REG_CTRL, 1)
        cycles = model.layer_cycles(layer, result)
        self.script.cycles += cycles
        return result, fills, 3 * cycles + 4000

    def write_status(self, value, strobe=0xF):
        self.tile.write_status(value, strobe)
        self.script.axi_write(model.REG_STATUS, value, strobe)
        if strobe & 1 and value & model.STATUS_SAT:
            self.script.flag_cleared()

    def cfg_reset(self, asserted, pending_read=False, status_first=False):
        if asserted:
            self.tile.cfg_reset()
        self.script.cfg_reset(asserted, pending_read, status_first)

    def sat_race(self, layer, mode):
        """One START of a layer for the clear race, with its output read back from staging."""
        result = self.tile.run_layer(layer)
        bank, words = self.tile.staging.write_layer(result.words)[0]
        timeout = 3 * model.layer_cycles(layer, result) + 4000
        self.script.sat_race(mode, timeout)
        self.tile.write_status(model.STATUS_DONE | model.STATUS_SAT)
        self.script.wait_status(model.STATUS_OS_FULL[bank], model.STATUS_OS_FULL[bank], 2000)
        self.read_staging(bank, len(words))
        self.script.out_sync()
        return result

    def collect(self, fills, timeout, release=True):
        for bank, words in fills:
            full = model.STATUS_OS_FULL[bank]
            self.script.wait_status(full, full, timeout)
            self.read_staging(bank, len(words), release)
            self.script.out_sync()
            self.script.axi_read(model.REG_OS_COUNT[bank], len(words), 0xFF)

    def run_layer(self, layer, write_registers=True):
        result, fills, timeout = self.start_layer(layer, write_registers)
        self.collect(fills, timeout)
        self.script.wait_done(timeout)
        return result

    def place_lists(self, layer, acts, weights):
        """Write activation lists acts[pass][cluster] and weight lists weights[cluster][pe][pass_index] (as (coordinate, value) pairs)
        where the layer's registers put them. Lists are packed with varied counts where layer.act_words allows."""
        for number, clusters in enumerate(acts):
            for cluster, words in enumerate(clusters):
                if len(words) > layer.list_words:
                    raise ValueError("an activation list is longer than ACT.WORDS")
                self.load_buffer_any(layer.act_address(number, cluster), words)
        for cluster in range(model.CLUSTERS):
            images = {}
            for pe in range(self.pes):
                for pass_index in range(layer.pass_count):
                    sram, base, length = layer.weight_address(pe, pass_index)
                    words = weights[cluster][pe][pass_index]
                    if len(words) > length:
                        raise ValueError("a weight list is longer than its LEN")
                    for offset, word in enumerate(words):
                        address = (base + offset) % model.WEIGHT_WORDS
                        if images.setdefault(sram, {}).get(address, word) != word:
                            raise ValueError(f"weight lists overlap at SRAM {sram} word {address}")
                        images[sram][address] = word
            for sram, image in sorted(images.items()):
                for start, run in contiguous(image):
                    self.load_weights(cluster, sram, start, run)

    def load_buffer_any(self, address, words):
        """Buffer writes at any address: an odd start rewrites the word before it with its current value."""
        if address % 2:
            before = self.tile.buffer[(address - 1) % model.BUFFER_WORDS]
            words = [before if before is not None else 0] + list(words)
            address -= 1
        if address + len(words) > model.BUFFER_WORDS:
            split = model.BUFFER_WORDS - address
            split -= split % 2
            self.load_buffer(address, words[:split])
            self.load_buffer((address + split) % model.BUFFER_WORDS, words[split:])
        else:
            self.load_buffer(address, words)

    def write(self, folder):
        return self.script.write(folder)


def contiguous(image):
    """(start, words) runs of consecutive addresses in {address: word}."""
    runs = []
    for address in sorted(image):
        if runs and runs[-1][0] + len(runs[-1][1]) == address:
            runs[-1][1].append(image[address])
        else:
            runs.append((address, [image[address]]))
    return runs


def nonzero(rng, low=-128, high=127):
    while True:
        value = rng.randint(low, high)
        if value:
            return value


def lists_per_sram(pes):
    return math.ceil(pes / 2)


def dense_weight_lists(pes, words_each):
    """PE p reads SRAM p mod 2 from base (p div 2) x words_each."""
    return [model.WeightList((pe // 2) * words_each, words_each, pe % 2) for pe in range(pes)]


# runs

def workload(pes):
    case = Case("workload", pes, seed=1)
    script = case.script
    list_words = model.WEIGHT_WORDS // lists_per_sram(pes)
    reduction = (list_words * model.ENTRIES_PER_WORD // 4) // 5 * 5
    act_words = reduction // model.ENTRIES_PER_WORD
    rng = case.rng
    # as many single-pass groups as the buffer holds lists for, so that no fill reads a list twice
    groups = model.BUFFER_WORDS // (model.CLUSTERS * act_words)
    layer = model.Layer(log2s=4, passes=1, groups=groups, act_base=0, act_words=act_words, scale=1, shift=11, zero=0,
                        weight_lists=dense_weight_lists(pes, list_words))
    script.note(1)
    for cluster in range(model.CLUSTERS):
        for pe in range(pes):
            pairs = [(k * 16 + slot, nonzero(rng)) for k in range(reduction) for slot in range(4)]
            words = model.encode_list(pairs)
            case.load_weights(cluster, pe % 2, (pe // 2) * list_words, words)
    slots = model.BUFFER_WORDS // act_words
    image = []
    for _ in range(slots):
        image += model.encode_list([(k, nonzero(rng)) for k in range(reduction)])
    case.load_buffer(0, image + [0] * (model.BUFFER_WORDS - len(image)))
    script.fabric_sync(64)
    script.note(2)
    case.run_layer(layer)
    script.figures()
    return case


def dense32(pes):
    case = Case("dense32", pes, seed=2)
    rng = case.rng
    list_words = model.WEIGHT_WORDS // lists_per_sram(pes)
    for step, (groups, passes) in enumerate(((4, 1), (2, 2))):
        case.script.note(step + 1)
        words_each = list_words // passes
        reduction = words_each * model.ENTRIES_PER_WORD // 32
        act_words = math.ceil(reduction / model.ENTRIES_PER_WORD)
        lists = [model.WeightList((pe // 2) * list_words, words_each, pe % 2) for pe in range(pes)]
        layer = model.Layer(log2s=5, passes=passes, groups=groups, act_base=64 * step, act_words=act_words, scale=3, shift=12,
                            zero=step * 5, weight_lists=lists)
        acts = [[model.encode_list([(k, nonzero(rng)) for k in range(reduction)]) for _ in range(model.CLUSTERS)]
                for _ in range(groups * passes)]
        weights = [[[model.encode_list([(k * 32 + slot, nonzero(rng)) for k in range(reduction) for slot in range(32)])
                     for _ in range(passes)] for _ in range(pes)] for _ in range(model.CLUSTERS)]
        case.place_lists(layer, acts, weights)
        case.script.fabric_sync(64)
        case.run_layer(layer)

    # even PEs put every product into psum bank 0 and issue one a cycle, so their weight queues back up while the odd
    # PEs on the other SRAM run at two a cycle
    case.script.note(3)
    reduction = 100
    list_words = 4 * reduction // model.ENTRIES_PER_WORD
    layer = model.Layer(log2s=2, passes=1, groups=2, act_base=200, act_words=reduction // model.ENTRIES_PER_WORD, scale=1, shift=9,
                        zero=0, weight_lists=dense_weight_lists(pes, list_words))
    acts = [[model.encode_list([(k, nonzero(rng)) for k in range(reduction)]) for _ in range(model.CLUSTERS)] for _ in range(2)]
    weights = [[[model.encode_list([(k * 4 + slot, nonzero(rng)) for k in range(reduction) for slot in ((0, 2) if pe % 2 == 0 else range(4))])]
                for pe in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, acts, weights)
    case.script.fabric_sync(64)
    case.run_layer(layer)

    # five weights for each activation, in slots that alternate the psum banks, so that every other cycle pairs the
    # last weight of one activation with the first of the next: every PE must still issue two products a cycle. Ten
    # passes of 25-word lists fill the buffer and keep the rate past the second 1024-cycle window. An even count of
    # activations ends each pass on bank 1, so no pass boundary holds a bank conflict.
    case.script.note(4)
    act_words = 25
    reduction = act_words * model.ENTRIES_PER_WORD - 1
    groups = model.BUFFER_WORDS // (model.CLUSTERS * act_words)
    list_words = 5 * reduction // model.ENTRIES_PER_WORD
    layer = model.Layer(log2s=3, passes=1, groups=groups, act_base=0, act_words=act_words, scale=1, shift=10, zero=0,
                        weight_lists=dense_weight_lists(pes, list_words))
    acts = [[model.encode_list([(k, nonzero(rng)) for k in range(reduction)]) for _ in range(model.CLUSTERS)] for _ in range(groups)]
    weights = [[[model.encode_list([(k * 8 + slot + k % 2, nonzero(rng)) for k in range(reduction) for slot in range(5)])]
                for _ in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, acts, weights)
    case.script.fabric_sync(64)
    case.run_layer(layer)
    case.script.axi_read(model.REG_PERF, 8 * pes * 1024, 0xFFFF)
    return case


def saturate(pes):
    case = Case("saturate", pes, seed=3)
    script = case.script

    # every operand -128 (PE lists in SRAM 0) or +127 against -128 (SRAM 1), two passes of the longest lists
    script.note(1)
    layer = model.Layer(log2s=1, passes=2, groups=1, act_base=0, act_words=128, scale=1, shift=19, zero=0,
                        weight_lists=[model.WeightList(0, 256, pe % 2) for pe in range(pes)])
    negative = model.encode_list([(k, -128) for k in range(640)])
    for cluster in range(model.CLUSTERS):
        case.load_weights(cluster, 0, 0, model.encode_list([(w, -128) for w in range(1280)]))
        case.load_weights(cluster, 1, 0, model.encode_list([(w, 127) for w in range(1280)]))
    case.load_buffer(0, negative * 8)
    script.fabric_sync(64)
    result = case.run_layer(layer)
    assert all(abs(total) == 4 * model.PSUM_LIMIT for total in result.groups[0].sums)

    # +16129 and -16129 for one slot just below saturation, in one cycle: the add saturates in between
    script.note(2)
    square = 127 * 127
    climb = 520
    layer = model.Layer(log2s=0, passes=1, groups=1, act_base=0, act_words=105, scale=1, shift=8, zero=0,
                        weight_lists=[model.WeightList(0, 105, pe % 2) for pe in range(pes)])
    acts = model.encode_list([(k, 127) for k in range(climb + 2)])
    empty = model.encode_list([])
    for cluster, words in enumerate((acts, acts, empty, empty)):
        case.load_buffer_any(layer.act_address(0, cluster), words)
    rising = [(k, 127) for k in range(climb + 1)] + [(climb + 1, -127)]
    falling = [(k, -127) for k in range(climb + 1)] + [(climb + 1, 127)]
    case.load_weights(0, 0, 0, model.encode_list(rising))
    case.load_weights(0, 1, 0, model.encode_list(falling))
    case.load_weights(1, 0, 0, model.encode_list([(k, -127) for k in range(climb)]))
    case.load_weights(1, 1, 0, model.encode_list([(k, 127) for k in range(climb)]))
    script.fabric_sync(64)
    result = case.run_layer(layer)
    expected = model.PSUM_LIMIT - square - climb * square
    assert result.groups[0].sums[:2] == [expected, -expected]
    return case


def random_lists(rng, layer, pes, act_density, weight_density, zero_entries=0.0, pruned=(), single=(), empty_acts=()):
    """Random activation and weight lists for a layer, as words. Coordinates stay within the layer's list sizes."""
    slots = layer.slots
    act_words = layer.list_words
    passes = layer.pass_count * layer.group_count
    lengths = [layer.weight_address(pe, 0)[2] for pe in range(pes)]
    shortest = min([length for length in lengths if length] or [1])
    # weight coordinates span the reduction times S, and a span much wider than the list would be mostly filler entries
    reduction = max(1, min(act_words * 5 * 2, 12 * shortest // slots, 4000 // slots))
    acts = []
    for number in range(passes):
        clusters = []
        for cluster in range(model.CLUSTERS):
            if (number, cluster) in empty_acts:
                clusters.append(model.encode_list([]))
                continue
            while True:
                pairs = [(k, nonzero(rng)) for k in range(reduction) if rng.random() < act_density]
                entries = split_runs(model.list_entries(pairs), rng, zero_entries)
                words = model.pack_list(entries, rng)
                if len(words) <= act_words:
                    break
                act_density *= 0.8
            clusters.append(words)
        acts.append(clusters)
    weights = []
    for cluster in range(model.CLUSTERS):
        per_pe = []
        for pe in range(pes):
            per_pass = []
            _, _, length = layer.weight_address(pe, 0)
            for _ in range(layer.pass_count):
                if length == 0:
                    per_pass.append([])
                    continue
                if pe in pruned:
                    per_pass.append(model.encode_list([]))
                    continue
                if pe in single:
                    per_pass.append(model.encode_list([(rng.randrange(reduction * slots), nonzero(rng))]))
                    continue
                density = weight_density
                while True:
                    pairs = [(w, nonzero(rng)) for w in range(reduction * slots) if rng.random() < density]
                    words = model.encode_list(pairs, rng)
                    if len(words) <= length:
                        break
                    density *= 0.8
                per_pass.append(words)
            per_pe.append(per_pass)
        weights.append(per_pe)
    return acts, weights


def split_runs(entries, rng, chance):
    """Entries with some runs split by a value-0 entry, which moves the coordinate without a value."""
    split = []
    for value, run in entries:
        if value and run and rng.random() < chance:
            before = rng.randrange(run)
            split += [(0, before), (value, run - before - 1)]
        else:
            split.append((value, run))
    return split


def sparse(pes):
    case = Case("sparse", pes, seed=4)
    rng = case.rng
    half = model.WEIGHT_WORDS // (2 * lists_per_sram(pes))
    setups = [
        # S, passes, groups, act words, densities, extras
        dict(log2s=3, passes=3, groups=2, act_words=8, act=0.4, weight=0.3, zero_entries=0.2, pruned=(pes - 1,), single=(0,)),
        dict(log2s=2, passes=1, groups=3, act_words=4, act=0.03, weight=0.2, empty_acts={(0, 1), (2, 3)}, zero=-3),
        dict(log2s=4, passes=2, groups=2, act_words=6, act=0.3, weight=0.05, single=(1,)),
        dict(log2s=0, passes=2, groups=1, act_words=10, act=0.5, weight=0.5, zero_entries=0.1),
        dict(log2s=6, passes=0, groups=0, act_words=5, act=0.5, weight=0.1, wide_length=True),
        dict(log2s=1, passes=4, groups=1, act_words=3, act=0.6, weight=0.4, no_list=(0,)),
        dict(log2s=5, passes=1, groups=2, act_words=200, act=0.02, weight=0.02),
    ]
    results = []
    for step, setup in enumerate(setups):
        case.script.note(step + 1)
        passes = (setup["passes"] & 0xFF) or 1
        length = half // passes
        lists = [model.WeightList((pe // 2) * half, length, pe % 2) for pe in range(pes)]
        if setup.get("wide_length"):
            lists = [model.WeightList(0, 300, pe % 2) for pe in range(pes)]
        for pe in setup.get("no_list", ()):
            lists[pe] = model.WeightList(lists[pe].base, 0, lists[pe].sram)
        layer = model.Layer(log2s=setup["log2s"], passes=setup["passes"], groups=setup["groups"], act_base=rng.randrange(0, 512),
                            act_words=setup["act_words"], scale=rng.randint(1, 9), shift=rng.randint(2, 7),
                            zero=setup.get("zero", 0), weight_lists=lists)
        acts, weights = random_lists(rng, layer, pes, setup["act"], setup["weight"], setup.get("zero_entries", 0.0),
                                     setup.get("pruned", ()), setup.get("single", ()), setup.get("empty_acts", ()))
        if setup.get("wide_length"):
            weights = [[[weights[cluster][pe % 2][0]] for pe in range(pes)] for cluster in range(model.CLUSTERS)]
        case.place_lists(layer, acts, weights)
        case.script.fabric_sync(64)
        results.append(case.run_layer(layer))

    # ACT.WORDS of 0: every activation list is empty, and every output is the zero point. The layer before leaves full
    # words without end-of-list at the start of both activation banks, which the empty lists must not read.
    case.script.note(len(setups) + 1)
    lists = [model.WeightList((pe // 2) * 32, 16, pe % 2) for pe in range(pes)]
    layer = model.Layer(log2s=3, passes=2, groups=1, act_base=512, act_words=8, scale=1, shift=6, zero=0, weight_lists=lists)
    acts = [[model.encode_list([(k, nonzero(rng)) for k in range(40)]) for _ in range(model.CLUSTERS)] for _ in range(2)]
    weights = [[[model.encode_list(sorted((w, nonzero(rng)) for w in rng.sample(range(320), 30))) for _ in range(2)]
                for _ in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, acts, weights)
    case.script.fabric_sync(64)
    case.run_layer(layer)
    layer = model.Layer(log2s=3, passes=2, groups=2, act_base=0, act_words=0, scale=3, shift=2, zero=-7, weight_lists=lists)
    weights = [[[model.encode_list(sorted((w, nonzero(rng)) for w in rng.sample(range(200), 30))) for _ in range(2)]
                for _ in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, [], weights)
    case.script.fabric_sync(64)
    empty = case.run_layer(layer)
    assert all(value == -7 for group in empty.groups for value in group.outputs)

    # weights far apart, whose value-0 entries for long runs land on activations: they are no products
    case.script.note(len(setups) + 2)
    lists = [model.WeightList((pe // 2) * 8, 8, pe % 2) for pe in range(pes)]
    layer = model.Layer(log2s=0, passes=1, groups=1, act_base=700, act_words=24, scale=1, shift=3, zero=0, weight_lists=lists)
    acts = [[model.encode_list([(k, nonzero(rng)) for k in range(120)]) for _ in range(model.CLUSTERS)]]
    weights = [[[model.encode_list(sorted((w, nonzero(rng)) for w in rng.sample(range(120), 6)))] for _ in range(pes)]
               for _ in range(model.CLUSTERS)]
    case.place_lists(layer, acts, weights)
    case.script.fabric_sync(64)
    sparse_weights = case.run_layer(layer)
    case.script.axi_read(model.REG_PERF, sparse_weights.products, 0xFFFF)
    entries = [entry for result in results for word in result.words for entry in model.unpack_word(word)[0]]
    assert (0, model.RUN_LIMIT) in entries and any(run for value, run in entries if value)
    return case


def realize(target, acts):
    """Weights (one per cluster) whose dot product with acts gives target, or None."""
    weights = [0] * len(acts)
    rest = target
    order = sorted(range(len(acts)), key=lambda index: -abs(acts[index]))
    for index in order:
        if not acts[index]:
            continue
        weight = max(-128, min(127, round(rest / acts[index])))
        weights[index] = weight
        rest -= weight * acts[index]
    return weights if rest == 0 else None


def requant(pes):
    case = Case("requant", pes, seed=5)
    rng = case.rng
    acts = (1, 127, -128, 0)
    slots = 32
    layer_template = dict(log2s=5, passes=1, groups=1, act_base=0, act_words=1,
                          weight_lists=[model.WeightList((pe // 2) * 8, 8, pe % 2) for pe in range(pes)])
    for cluster, value in enumerate(acts):
        case.load_buffer_any(cluster, model.encode_list([(0, value)] if value else []))
    edges = [8, 7, -8, -9, 24, -24, 23, 25, -25, 40, -40, 0, 1, -1, 127, -128, 128, -129, 200, -200, 16000, -16000]
    settings = [
        (1, 0, 0, [rng.randint(-127, 127) for _ in range(40)] + [127, -128, 128, -129, 1000, -1000, 16256, -16384]),
        (1, 4, 0, edges + [16 * k + 8 for k in range(-8, 8)] + [16 * k + 7 for k in range(-8, 8)]),
        (3, 2, -5, edges + [rng.randint(-400, 400) for _ in range(40)]),
        (0, 0, 17, [rng.randint(-5000, 5000) for _ in range(20)]),
        (65535, 16, -3, [rng.randint(-300, 300) for _ in range(40)]),
        (1, 0, 127, [rng.randint(-300, 50) for _ in range(40)]),
        (1, 0, -128, [rng.randint(-50, 300) for _ in range(40)]),
        (7, 31, 0, [16256 * 127 - 5, -16384 * 127, 0]),
        (1, 1, 0, [1, -1, 3, -3, 5, -5, 2, -2]),
    ]
    for step, (scale, shift, zero, targets) in enumerate(settings):
        case.script.note(step + 1)
        layer = model.Layer(scale=scale, shift=shift, zero=zero, **layer_template)
        targets = list(targets)
        while len(targets) < slots * pes:
            targets.append(rng.randint(-20000, 20000))
        targets = targets[:slots * pes]
        rng.shuffle(targets)
        weights = [[[[]] for _ in range(pes)] for _ in range(model.CLUSTERS)]
        for slot in range(slots):
            for pe in range(pes):
                found = realize(targets[slot * pes + pe], acts[:3])
                if found is None:
                    found = realize(max(-16000, min(16000, targets[slot * pes + pe])), acts[:3])
                for cluster, weight in enumerate(found):
                    if weight:
                        weights[cluster][pe][0].append((slot, weight))
        words = [[[model.encode_list(pairs) for pairs in per_pass] for per_pass in per_pe] for per_pe in weights]
        case.place_lists(layer, [], words)
        case.script.fabric_sync(32)
        result = case.run_layer(layer)
        # a layer this short fits in one window, so the peak is its whole product count
        case.script.axi_read(model.REG_PERF, result.products, 0xFFFF)
    return case


def small_layer(case, act_base, groups=1, log2s=2, act_words=4, length=8, base=0):
    """A small random layer, with its lists written."""
    rng = case.rng
    lists = [model.WeightList(base + (pe // 2) * length, length, pe % 2) for pe in range(case.pes)]
    layer = model.Layer(log2s=log2s, passes=1, groups=groups, act_base=act_base, act_words=act_words, scale=2, shift=3,
                        zero=1, weight_lists=lists)
    acts, weights = random_lists(rng, layer, case.pes, 0.5, 0.3)
    case.place_lists(layer, acts, weights)
    return layer


def fabric(pes):
    case = Case("fabric", pes, seed=6)
    script = case.script
    rng = case.rng
    script.fabric_config(idle_chance=64, stall_chance=40, stall_length=6)

    # buffer writes and reads, reserved ops, empty commands and wrapping reads
    script.note(1)
    image = [rng.getrandbits(64) for _ in range(model.BUFFER_WORDS)]
    case.load_buffer(0, image)
    script.fabric([model.fabric_header(5, 3, 0x3FF)])
    script.fabric(model.buffer_write_command(100, []))
    case.read_buffer(0, 0)
    case.read_buffer(1020, 4)
    script.fabric([model.fabric_header(7)])
    case.read_buffer(2, 9)
    case.load_buffer(500, [rng.getrandbits(64) for _ in range(6)])
    case.read_buffer(496, 8)
    script.fabric_sync()
    script.out_sync()

    # back-pressure on staging reads; two full banks hold the third layer until one is released
    script.note(2)
    first = small_layer(case, act_base=0, groups=2)
    script.fabric_sync()
    result_a, fills_a, timeout = case.start_layer(first)
    script.wait_done(timeout)
    second = small_layer(case, act_base=64, groups=3, log2s=3)
    script.fabric_sync()
    result_b, fills_b, timeout = case.start_layer(second)
    script.wait_done(timeout)
    third = small_layer(case, act_base=128, groups=4, log2s=4, length=16)
    script.fabric_sync()
    script.axi_read(model.REG_STATUS, 0x18, 0x1B)
    staging = case.tile.staging
    count_a, count_b = len(fills_a[0][1]), len(fills_b[0][1])
    saved = [list(staging.contents[0]), list(staging.contents[1]), list(staging.full), staging.counts[:]]
    result_c, fills_c, timeout = case.start_layer(third)
    script.wait(1500)
    script.axi_read(model.REG_STATUS, 0x19, 0x1B)
    # the model wrote the third layer already, so bank 0 is read from the copy taken before it
    staging.contents[0] = saved[0]
    script.fabric([model.staging_read_command(0, 0, math.ceil(count_a / 2), False)])
    expect_fill(script, fills_a[0][1])
    script.out_sync()
    script.wait(200)
    script.axi_read(model.REG_STATUS, 0x19, 0x1B)
    script.fabric([model.staging_read_command(0, 0, math.ceil(count_a / 2), True)])
    expect_fill(script, fills_a[0][1])
    script.out_sync()
    script.wait_done(timeout)
    script.axi_read(model.REG_OS_COUNT[0], len(fills_c[0][1]), 0xFF)
    script.axi_read(model.REG_OS_COUNT[1], count_b, 0xFF)
    script.fabric([model.staging_read_command(1, 0, math.ceil(count_b / 2), True)])
    expect_fill(script, fills_b[0][1])
    script.fabric([model.staging_read_command(0, 0, math.ceil(len(fills_c[0][1]) / 2), True)])
    expect_fill(script, fills_c[0][1])
    script.out_sync()
    staging.full = [False, False]
    script.wait(20)
    script.axi_read(model.REG_STATUS, 0, 0x1B)

    # a layer whose output spills over both banks, read while it runs, with buffer traffic beside it
    script.note(3)
    # a group count that keeps the layer's end off a bank boundary, which the specification leaves open
    for groups in (8, 9, 10):
        big = model.Layer(log2s=5, passes=1, groups=groups, act_base=256, act_words=8, scale=1, shift=0, zero=0,
                          weight_lists=[model.WeightList((pe // 2) * 32, 32, pe % 2) for pe in range(pes)])
        acts, weights = random_lists(rng, big, pes, 0.8, 0.6)
        case.place_lists(big, acts, weights)
        script.fabric_sync()
        try:
            result, fills, timeout = case.start_layer(big)
            break
        except model.StagingAmbiguous:
            continue
    case.load_buffer(800, [rng.getrandbits(64) for _ in range(40)])
    case.read_buffer(800, 20)
    case.collect(fills, timeout)
    script.wait_done(timeout)
    if len(fills) < 2:
        raise AssertionError("the spill layer fits in one bank")
    return case


def expect_fill(script, words):
    for index in range(0, len(words), 2):
        script.expect_out(words[index], words[index + 1] if index + 1 < len(words) else None, True)


def workload_layer(case, groups, act_base=0, shift=10):
    """A dense S = 16 layer at about a third of the workload's length per pass: (layer, acts, weights), with the lists written."""
    rng = case.rng
    pes = case.pes
    list_words = 40
    reduction = list_words * model.ENTRIES_PER_WORD // 4
    act_words = math.ceil(reduction / model.ENTRIES_PER_WORD)
    layer = model.Layer(log2s=4, passes=1, groups=groups, act_base=act_base, act_words=act_words, scale=1, shift=shift, zero=0,
                        weight_lists=dense_weight_lists(pes, list_words))
    acts = [[model.encode_list([(k, nonzero(rng)) for k in range(reduction)]) for _ in range(model.CLUSTERS)] for _ in range(groups)]
    weights = [[[model.encode_list([(k * 16 + slot, nonzero(rng)) for k in range(reduction) for slot in range(4)])]
                for _ in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, acts, weights)
    return layer, acts, weights


def core_reset(pes):
    case = Case("core_reset", pes, seed=7, x=1, y=1)
    script = case.script
    rng = case.rng

    # a layer, a buffer read held back by fab_out_ready and mesh streams, all cut by the reset
    script.note(1)
    layer, acts, weights = workload_layer(case, groups=4)
    script.fabric_sync()
    case.start_layer(layer)
    script.fabric_config(stall_chance=200, stall_length=20)
    case.read_buffer(0, 40)
    for side, exit, dst in (("w", "e", (3, 1)), ("e", "w", (0, 1)), ("n", "s", (1, 3)), ("s", "n", (1, 0))):
        packet = model.Packet(*dst, 0, model.KIND_OUTPUT, rng.getrandbits(64), [rng.getrandbits(64) for _ in range(60)])
        for flit in packet.flits():
            script.mesh(side, flit, SIDE_INDEX[exit])
    script.wait(300)
    script.core_reset(True)
    script.wait(4)
    script.axi_read(model.REG_STATUS, 0, 0x1B)
    script.axi_read(model.REG_LAYER, dict(layer.registers(pes))[model.REG_LAYER])
    script.axi_read(model.REG_ID, model.ID_MARK << 8 | pes)
    script.core_reset(False)
    case.tile.core_reset()

    # the first edge after the reset: a buffer write and a flit, then traffic as usual
    script.note(2)
    script.fabric_config()
    words = [rng.getrandbits(64) for _ in range(4)]
    case.load_buffer(10, words)
    packet = model.Packet(3, 1, 0, model.KIND_OUTPUT, rng.getrandbits(64), [])
    script.mesh("w", packet.flits()[0], SIDE_INDEX["e"])
    script.mesh_sync()
    script.fabric_sync()
    case.read_buffer(10, 2)
    script.out_sync()
    script.axi_read(model.REG_STATUS, 0, 0x1B)

    # the registers survived: the same layer runs again from reloaded memories
    script.note(3)
    case.place_lists(layer, acts, weights)
    script.fabric_sync()
    case.run_layer(layer, write_registers=False)

    script.note(4)
    reset_with_open_mesh_outputs(case)
    script.note(5)
    reset_with_open_cluster_outputs(case)
    script.note(6)
    reset_during_send(case)
    return case


ACROSS = (("w", "e", (3, 1)), ("e", "w", (0, 1)), ("n", "s", (1, 3)), ("s", "n", (1, 0)))
STALLED_GAP = 5000


def open_packet(case, source, packet, exit):
    """Every flit of a packet but the last, which waits far longer than the reset that follows, so the packet is
    still open at its output when the reset comes."""
    flits = packet.flits()
    for flit in flits[:-1]:
        case.script.mesh(source, flit, exit)
    case.script.mesh(source, flits[-1], exit, gap=STALLED_GAP, dropped=True)


def core_reset_pulse(case, first_words):
    """A core_clk reset with a buffer write ready for the first edge after it."""
    case.script.core_reset(True)
    case.script.core_reset(False)
    case.tile.core_reset()
    case.load_buffer(first_words[0], first_words[1])


def reset_with_open_mesh_outputs(case):
    """Each mesh output is owned by a packet whose input has gone quiet, with four flits whose credits the neighbour
    holds back, when the reset comes. After it every output must send a new packet and hold exactly 8 credits."""
    script = case.script
    rng = case.rng
    script.mesh_config(hold_chance=HOLD_ALL)
    for side, exit, destination in ACROSS:
        packet = model.Packet(*destination, 0, model.KIND_OUTPUT, rng.getrandbits(64), [rng.getrandbits(64) for _ in range(4)])
        open_packet(case, side, packet, SIDE_INDEX[exit])
    script.wait(100)
    script.expect_outstanding(4)
    core_reset_pulse(case, (20, [rng.getrandbits(64) for _ in range(2)]))
    for side, exit, destination in ACROSS:
        packet = model.Packet(*destination, 0, model.KIND_OUTPUT, rng.getrandbits(64), [rng.getrandbits(64) for _ in range(12)])
        for flit in packet.flits():
            script.mesh(side, flit, SIDE_INDEX[exit])
    script.wait(100)
    script.expect_outstanding(MESH_CREDITS)
    script.mesh_config(delay=1)
    script.mesh_sync()
    script.fabric_sync()


def reset_with_open_cluster_outputs(case):
    """Weight fills from the four mesh inputs hold the four cluster outputs open through a reset. A layer whose lists
    are written after it must then run as usual."""
    script = case.script
    rng = case.rng
    for cluster, (side, _, _) in enumerate(ACROSS):
        packet = model.weight_packet(case.tile.x, case.tile.y, cluster, cluster % 2, 200, [rng.getrandbits(64) for _ in range(3)])
        open_packet(case, side, packet, EXIT_NONE)
    script.wait(100)
    core_reset_pulse(case, (40, [rng.getrandbits(64) for _ in range(2)]))
    layer = small_layer(case, act_base=300, groups=2)
    script.fabric_sync()
    case.run_layer(layer)


def reset_during_send(case):
    """A long fabric packet streams east and a mesh packet holds the buffer output open when the reset comes."""
    script = case.script
    rng = case.rng
    x, y = case.tile.x, case.tile.y
    long = model.Packet(x + 1, y, 0, model.KIND_OUTPUT, 0x6000_0000 | rng.getrandbits(16), [rng.getrandbits(64) for _ in range(510)])
    for flit in long.flits():
        script.expect("gb", flit, SIDE_INDEX["e"])
    script.fabric(model.send_command(long))
    open_packet(case, "w", model.Packet(x, y, model.PORT_BUFFER, model.KIND_OUTPUT, 600, [rng.getrandbits(64) for _ in range(3)]),
                EXIT_NONE)
    script.wait(200)
    core_reset_pulse(case, (600, [rng.getrandbits(64) for _ in range(8)]))
    short = model.Packet(x + 1, y, 0, model.KIND_OUTPUT, 0x7000_0000 | rng.getrandbits(16), [rng.getrandbits(64) for _ in range(4)])
    for flit in short.flits():
        script.expect("gb", flit, SIDE_INDEX["e"])
    script.fabric(model.send_command(short))
    for side, address in (("w", 700), ("e", 720)):
        packet = model.Packet(x, y, model.PORT_BUFFER, model.KIND_OUTPUT, address, [rng.getrandbits(64) for _ in range(10)])
        for flit in packet.flits():
            script.mesh(side, flit, EXIT_NONE)
        case.tile.receive(packet)
    script.mesh_sync()
    script.fabric_sync()
    case.read_buffer(600, 4)
    case.read_buffer(700, 5)
    case.read_buffer(720, 5)
    script.out_sync()


def cfg_reset(pes):
    case = Case("cfg_reset", pes, seed=8)
    script = case.script

    # a layer runs through a cfg_clk reset from its shadow copies
    script.note(1)
    layer, _, _ = workload_layer(case, groups=4)
    script.fabric_sync()
    script.axi_write(model.REG_IRQ_EN, 1)
    result, fills, timeout = case.start_layer(layer)
    script.wait(200)
    case.cfg_reset(True, pending_read=True)
    script.wait(30)
    case.cfg_reset(False)
    for address in (model.REG_LAYER, model.REG_ACT, model.REG_QUANT, model.REG_IRQ_EN, model.REG_WLIST):
        script.axi_read(address, 0)
    script.axi_read(model.REG_STATUS, 1, 0x3)
    case.collect(fills, timeout)
    script.wait_done(timeout)

    # a layer that ends inside the reset sets no DONE, and its output is in staging
    script.note(2)
    short = small_layer(case, act_base=512, groups=1)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(short)
    case.cfg_reset(True)
    script.wait(1200)
    case.cfg_reset(False)
    bank = fills[0][0]
    script.axi_read(model.REG_STATUS, model.STATUS_OS_FULL[bank], 0x3 | model.STATUS_OS_FULL[bank])
    case.read_staging(bank, len(fills[0][1]))
    script.out_sync()
    script.expect_irq(0)
    return case


def axi(pes):
    case = Case("axi", pes, seed=9)
    script = case.script

    # identity and reset values
    script.note(1)
    script.axi_read(model.REG_ID, model.ID_MARK << 8 | pes)
    for address in [0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x040, 0x044] + [0x020 + 4 * pe for pe in range(pes)]:
        script.axi_read(address, 0)

    # writable bits, read-only registers and unmapped addresses
    script.note(2)
    writable = {0x00C: 0x1, 0x010: 0xFFFF_FF07, 0x014: 0x00FF_03FF, 0x018: 0xFF1F_FFFF}
    writable.update({0x020 + 4 * pe: 0x0101_FFFF for pe in range(pes)})
    for address, mask in writable.items():
        script.axi_write(address, 0xFFFF_FFFF)
        script.axi_read(address, mask)
        script.axi_write(address, 0)
        script.axi_read(address, 0)
    unmapped = ([0x020 + 4 * pes] if pes < 8 else []) + [0x048, 0x100, 0xFFC]
    for address in unmapped + [0x000, 0x01C, 0x040, 0x044]:
        script.axi_write(address, 0xFFFF_FFFF)
    for address in unmapped + [0x004, 0x01C, 0x040, 0x044]:
        script.axi_read(address, 0)
    script.axi_read(model.REG_ID, model.ID_MARK << 8 | pes)
    script.axi_read(model.REG_STATUS, 0)

    # byte strobes
    script.note(3)
    script.axi_write(model.REG_LAYER, 0x1122_3344, 0b0101)
    script.axi_read(model.REG_LAYER, 0x0022_0004)
    script.axi_write(model.REG_LAYER, 0xAABB_CCDD, 0b1010)
    script.axi_read(model.REG_LAYER, 0xAA22_CC04)
    script.axi_write(model.REG_QUANT, 0x1234_5678, 0b1000)
    script.axi_read(model.REG_QUANT, 0x1200_0000)
    script.axi_write(model.REG_QUANT, 0, 0b0000)
    script.axi_read(model.REG_QUANT, 0x1200_0000)

    # a write and a read of one register in one cycle
    script.note(4)
    script.same_cycle(model.REG_LAYER, 0x0003_0102, 0x0003_0102)
    script.same_cycle(model.REG_QUANT, 0x8000_0001, 0x8000_0001)
    script.same_cycle(model.REG_IRQ_EN, 0x1, 0x1)

    # the smallest layer: empty lists, one group
    script.note(5)
    case.load_buffer(0, [model.encode_list([])[0]] * 4)
    script.fabric_sync()
    tiny = model.Layer(log2s=0, passes=1, groups=1, act_base=0, act_words=1, scale=0, shift=0, zero=0)
    case.set_layer(tiny)
    script.axi_write(model.REG_IRQ_EN, 0)
    result, fills, timeout = case.start_layer(tiny, write_registers=False)
    script.wait_done(timeout, keep=True)
    script.expect_irq(0)
    script.axi_write(model.REG_IRQ_EN, 1)
    script.expect_irq(1)
    case.read_staging(fills[0][0], len(fills[0][1]))
    script.out_sync()
    script.axi_write(model.REG_STATUS, 0x2)
    script.expect_irq(0)
    script.axi_read(model.REG_STATUS, 0)

    # START while BUSY is ignored, and layer writes wait for the next START
    script.note(6)
    long = model.Layer(log2s=0, passes=1, groups=16, act_base=0, act_words=1, scale=0, shift=0, zero=0)
    case.load_buffer(0, [model.encode_list([])[0]] * 64)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(long)
    script.axi_read(model.REG_STATUS, 1, 1)
    later = model.Layer(log2s=0, passes=1, groups=2, act_base=0, act_words=1, scale=0, shift=0, zero=0)
    script.axi_write(model.REG_LAYER, dict(later.registers(pes))[model.REG_LAYER])
    script.axi_write(model.REG_CTRL, 1)
    script.axi_read(model.REG_STATUS, 1, 1)
    script.wait_done(timeout)
    case.read_staging(fills[0][0], len(fills[0][1]))
    script.out_sync()
    script.wait(400)
    script.axi_read(model.REG_STATUS, 0, 0x1B)
    case.run_layer(later, write_registers=False)

    # the clear of DONE in the cycle that sets it
    script.note(7)
    script.axi_write(model.REG_LAYER, dict(tiny.registers(pes))[model.REG_LAYER])
    for offset in (None, -1, 0, 1):
        result = case.tile.run_layer(tiny)
        bank, words = case.tile.staging.write_layer(result.words)[0]
        script.done_race(offset or 0, measure=offset is None)
        script.wait_status(model.STATUS_OS_FULL[bank], model.STATUS_OS_FULL[bank], 2000)
        case.read_staging(bank, len(words))
        script.out_sync()
        script.axi_read(model.REG_STATUS, 0, 0x3)
    return case


def fill_staging(case, act_base):
    """Two one-word layers that leave both staging banks full. Returns their fills."""
    case.load_buffer_any(act_base, [model.encode_list([])[0]] * 4)
    case.script.fabric_sync()
    tiny = model.Layer(log2s=0, passes=1, groups=1, act_base=act_base, act_words=1, scale=0, shift=0, zero=0)
    fills = []
    for _ in range(2):
        result, closed, timeout = case.start_layer(tiny)
        case.script.wait_done(timeout)
        fills += closed
    case.script.axi_read(model.REG_STATUS, 0x18, 0x1B)
    return fills


def read_fill(case, fill, release=True):
    """A staging read of one earlier fill, expected from its own words: the model has already written later layers."""
    bank, words = fill
    case.script.fabric([model.staging_read_command(bank, 0, math.ceil(len(words) / 2), release)])
    expect_fill(case.script, words)


def neighbour_packets(case, source_tag, count):
    """Fabric op 1 packets for the east and north neighbours, expected on those mesh ports."""
    rng = case.rng
    x, y = case.tile.x, case.tile.y
    for index in range(count):
        destination = (x + 1, y) if index % 2 == 0 else (x, y - 1)
        packet = model.Packet(*destination, 0, model.KIND_OUTPUT, source_tag << 28 | index << 16 | rng.getrandbits(16),
                              [rng.getrandbits(64) for _ in range(2 * rng.randint(0, 3))])
        exit = model.route(x, y, *destination, 0)
        for flit in packet.flits():
            case.script.expect("gb", flit, SIDE_INDEX[exit])
        case.script.fabric(model.send_command(packet))


def counterexamples(pes):
    """The protocol models' counterexamples (tests/cases/murphi), replayed at the tile's ports, and the smallest collisions
    on one mesh output. Fill headers, clu_act_free pulses and queue depths are inside the tile, so these cases check the
    outcome: the layer ends with the model's outputs, and the fabric and mesh traffic behind the waiting fills passes."""
    case = Case("counterexamples", pes, seed=10, x=1, y=1)
    script = case.script
    rng = case.rng

    # switch_b1_overflow: one PE per weight SRAM with a long list and its neighbour with none, held first by a long
    # activation fill and then by a drain that waits for staging
    script.note(1)
    lists = [model.WeightList(0, 12 if pe < 2 else 0, pe % 2) for pe in range(pes)]
    layer = model.Layer(log2s=3, passes=1, groups=3, act_base=0, act_words=128, scale=1, shift=4, zero=0, weight_lists=lists)
    reduction = 640
    image = []
    for _ in range(model.BUFFER_WORDS // 128):
        image += model.encode_list([(k, nonzero(rng)) for k in range(reduction)])
    case.load_buffer(0, image)
    # 40 entries, eight words, about one in twelve weight coordinates
    weights = [[[model.encode_list(sorted((w, nonzero(rng)) for w in rng.sample(range(480), 40)))]
                if pe < 2 else [[]] for pe in range(pes)] for _ in range(model.CLUSTERS)]
    case.place_lists(layer, [], weights)
    script.fabric_sync()
    case.run_layer(layer)
    first, second = fill_staging(case, act_base=1000)
    case.load_buffer(0, image)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(layer)
    script.wait(2500)
    script.axi_read(model.REG_STATUS, 0x19, 0x1B)
    # the layer writes the bank just released, whose full flag may still show: wait for DONE before reading it
    read_fill(case, first)
    script.out_sync()
    script.wait_done(timeout)
    case.collect(fills, timeout)
    read_fill(case, second)
    script.out_sync()

    # two packets for one output while the neighbour holds its credits back, released one at a time
    script.note(2)
    script.mesh_config(SIDE_INDEX["e"], delay=1, hold_chance=255, hold_length=30)
    first = model.Packet(3, 1, 0, model.KIND_OUTPUT, 0x1000_0000 | rng.getrandbits(16), [rng.getrandbits(64) for _ in range(9)])
    second = model.Packet(2, 2, 4, model.KIND_OUTPUT, 0x4000_0000 | rng.getrandbits(16), [rng.getrandbits(64) for _ in range(10)])
    for flit in first.flits():
        script.mesh("w", flit, SIDE_INDEX["e"])
    for flit in second.flits():
        script.expect("gb", flit, SIDE_INDEX["e"])
    script.fabric(model.send_command(second))
    script.mesh_sync()
    script.mesh_config(delay=1)

    # four sources for one output in the same cycle
    script.note(3)
    for side in ("n", "e", "w"):
        packet = model.Packet(1, 3, 0, model.KIND_OUTPUT, (SIDE_INDEX[side] << 60) | rng.getrandbits(32), [rng.getrandbits(64) for _ in range(3)])
        for flit in packet.flits():
            script.mesh(side, flit, SIDE_INDEX["s"])
    packet = model.Packet(1, 3, 0, model.KIND_OUTPUT, 0x4000_0000 | rng.getrandbits(16), [rng.getrandbits(64) for _ in range(4)])
    for flit in packet.flits():
        script.expect("gb", flit, SIDE_INDEX["s"])
    script.fabric(model.send_command(packet))
    script.mesh_sync()
    # fill_no_token_deadlock and fill_token_at_grant_deadlock: single-pass groups whose drain backs up into full
    # staging banks, so fills run ahead of the passes, with op 1 packets and staging reads queued behind them
    script.note(4)
    first, second = fill_staging(case, act_base=1000)
    layer = model.Layer(log2s=2, passes=1, groups=8, act_base=0, act_words=4, scale=1, shift=1, zero=0,
                        weight_lists=[model.WeightList((pe // 2) * 8, 8, pe % 2) for pe in range(pes)])
    acts, weights = random_lists(rng, layer, pes, 0.6, 0.4)
    case.place_lists(layer, acts, weights)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(layer)
    script.wait(600)
    script.axi_read(model.REG_STATUS, 0x19, 0x1B)
    script.fabric_config(stall_chance=256)
    neighbour_packets(case, 4, 6)
    script.fabric([model.staging_read_command(second[0], 0, 1, False)])
    script.expect_out(second[1][0], None, True)
    script.wait(300)
    script.fabric_config()
    script.out_sync(3000)
    script.mesh_sync(3000)
    script.axi_read(model.REG_STATUS, 0x19, 0x1B)
    # the layer writes the bank just released, whose full flag may still show: wait for DONE before reading it
    read_fill(case, first)
    script.out_sync()
    script.wait_done(timeout)
    case.collect(fills, timeout)
    read_fill(case, second)
    script.out_sync()

    return case


# mesh traffic

LEGAL = {
    "w": lambda x, y, dx, dy: dx >= x,
    "e": lambda x, y, dx, dy: dx <= x,
    "n": lambda x, y, dx, dy: dx == x and dy >= y,
    "s": lambda x, y, dx, dy: dx == x and dy <= y,
    "gb": lambda x, y, dx, dy: (dx, dy) != (x, y),
}


class Traffic:
    """Packets for one tile position, tagged so that each header names its source and number."""

    def __init__(self, case):
        self.case = case
        self.script = case.script
        self.rng = case.rng
        self.sequence = 0
        self.inputs = [side for side in model.SIDES if model.neighbour(case.tile.x, case.tile.y, side)]
        self.region_words = model.BUFFER_WORDS // len(self.inputs)
        self.regions = {source: [self.region_words * index] * 2 for index, source in enumerate(self.inputs)}

    def destinations(self, source, local=True):
        x, y = self.case.tile.x, self.case.tile.y
        found = []
        for dx in range(model.MESH_SIZE):
            for dy in range(model.MESH_SIZE):
                if LEGAL[source](x, y, dx, dy) and ((dx, dy) != (x, y) or local):
                    found.append((dx, dy))
        return found

    def packet(self, source, destination, length, local_port=None):
        x, y = self.case.tile.x, self.case.tile.y
        self.sequence += 1
        tag = SIDE_INDEX[source] << 28 | (self.sequence & 0xFFF) << 16
        if source != "gb":
            tag |= self.rng.getrandbits(32) << 32
            data = [self.rng.getrandbits(64) for _ in range(length)]
        else:
            data = [self.rng.getrandbits(64) for _ in range(length + length % 2)]
        port = self.rng.randrange(4)
        kind = self.rng.choice((model.KIND_OUTPUT, model.KIND_DESCRIPTOR, model.KIND_WEIGHT_FILL, model.KIND_ACT_FILL))
        if destination == (x, y):
            if local_port is None:
                local_port = self.rng.randrange(4, 8)
            region = self.regions[source]
            if local_port >= 4 and region[1] + len(data) >= region[0] + self.region_words:
                local_port = self.rng.randrange(4)
            port = local_port
            if port >= 4:
                tag |= region[1]
                region[1] += len(data)
                kind = self.rng.choice((model.KIND_OUTPUT, model.KIND_DESCRIPTOR))
            else:
                kind = self.rng.choice((model.KIND_OUTPUT, model.KIND_DESCRIPTOR))
        return model.Packet(destination[0], destination[1], port, kind, tag, data)

    def send(self, source, packet, flags=0, gap_chance=0.0):
        x, y = self.case.tile.x, self.case.tile.y
        exit = model.route(x, y, packet.dst_x, packet.dst_y, packet.dst_port)
        exit_code = SIDE_INDEX[exit] if exit in model.SIDES else EXIT_NONE
        if exit not in model.SIDES:
            self.case.tile.receive(packet)
        if source == "gb":
            if exit_code != EXIT_NONE:
                for flit in packet.flits():
                    self.script.expect("gb", flit, exit_code, flags)
            self.script.fabric(model.send_command(packet))
            return
        for flit in packet.flits():
            gap = self.rng.randint(1, 3) if self.rng.random() < gap_chance else 0
            self.script.mesh(source, flit, exit_code, flags, gap)

    def probes(self):
        x, y = self.case.tile.x, self.case.tile.y
        for source in self.inputs:
            exits = {}
            for destination in self.destinations(source, local=False):
                exits.setdefault(model.route(x, y, *destination, 0), destination)
            for exit, destination in sorted(exits.items()):
                self.send(source, self.packet(source, destination, 0), FLAG_PROBE)
                self.script.mesh_sync()

    def streams(self):
        x, y = self.case.tile.x, self.case.tile.y
        across = {"w": (3, y), "e": (0, y), "n": (x, 3), "s": (x, 0)}
        for source in self.inputs:
            destination = across[source]
            if model.route(x, y, *destination, 0) in model.SIDES:
                self.send(source, self.packet(source, destination, 30), FLAG_STREAM)
        self.script.mesh_sync()

    def converge(self):
        x, y = self.case.tile.x, self.case.tile.y
        for exit in model.SIDES:
            if not model.neighbour(x, y, exit):
                continue
            step_x, step_y = model.SIDE_STEP[exit]
            destination = (x + step_x, y + step_y)
            sources = [source for source in self.inputs + ["gb"] if LEGAL[source](x, y, *destination) and source != exit]
            for source in sources:
                self.send(source, self.packet(source, destination, self.rng.randint(1, 6)))
        for source in self.inputs:
            self.send(source, self.packet(source, (x, y), self.rng.randint(1, 6)))
        self.script.mesh_sync()

    def turns(self, packets=5):
        """Back-to-back packets from every input that may use an output, one output at a time."""
        x, y = self.case.tile.x, self.case.tile.y
        for exit in model.SIDES:
            if not model.neighbour(x, y, exit):
                continue
            step_x, step_y = model.SIDE_STEP[exit]
            destination = (x + step_x, y + step_y)
            sources = [source for source in self.inputs + ["gb"] if LEGAL[source](x, y, *destination) and source != exit]
            self.script.round_robin([exit])
            for _ in range(packets):
                for source in sources:
                    self.send(source, self.packet(source, destination, self.rng.randint(2, 12)))
            self.script.mesh_sync()
        self.script.round_robin()

    def random(self, count, gap_chance=0.2):
        for _ in range(count):
            source = self.rng.choice(self.inputs + ["gb"])
            destination = self.rng.choice(self.destinations(source, local=source != "gb"))
            local_port = None
            if destination == (self.case.tile.x, self.case.tile.y) and self.rng.random() < 0.2:
                local_port = self.rng.randrange(4)
            packet = self.packet(source, destination, self.rng.randint(0, 10), local_port)
            # data flits whose own routing fields point elsewhere must still follow their header
            exit = model.route(self.case.tile.x, self.case.tile.y, packet.dst_x, packet.dst_y, packet.dst_port)
            if source != "gb" and not exit.startswith("c") and self.rng.random() < 0.3:
                packet.data_routes = [self.rng.getrandbits(10) for _ in packet.data]
            self.send(source, packet, gap_chance=gap_chance)
        self.script.mesh_sync(40000)


def mesh_position(case, weights_by_mesh):
    script = case.script
    traffic = Traffic(case)
    rng = case.rng
    case.load_buffer(0, [rng.getrandbits(64) for _ in range(model.BUFFER_WORDS)])
    script.fabric_sync()
    script.mesh_config(delay=1)
    traffic.probes()
    traffic.streams()
    script.mesh_config(delay=2, hold_chance=24, hold_length=10)
    traffic.converge()
    traffic.turns()
    traffic.random(90)
    script.mesh_config(delay=1)
    buffer_contention(case, traffic)
    if weights_by_mesh:
        mesh_layer(case, traffic)
    for start in range(0, model.BUFFER_WORDS, 256):
        case.read_buffer(start, 128)
    script.out_sync(40000)


def buffer_contention(case, traffic):
    """Mesh packets for the buffer while a fabric write streams into the same banks, so that mesh writes wait behind
    fabric writes and queue up. The two regions are apart, and the whole buffer is read back later."""
    rng = case.rng
    x, y = case.tile.x, case.tile.y
    for index, source in enumerate(traffic.inputs[:3]):
        packet = model.Packet(x, y, model.PORT_BUFFER + index, model.KIND_OUTPUT, 30 + 97 * index,
                              [rng.getrandbits(64) for _ in range(64 + 7 * index)])
        traffic.send(source, packet)
    case.load_buffer(512, [rng.getrandbits(64) for _ in range(480)])
    case.script.mesh_sync()
    case.script.fabric_sync()


def mesh_layer(case, traffic):
    """A layer whose weights arrive as fills from the neighbours."""
    script = case.script
    rng = case.rng
    x, y = case.tile.x, case.tile.y
    layer = model.Layer(log2s=2, passes=1, groups=1, act_base=900, act_words=4, scale=1, shift=2, zero=0,
                        weight_lists=[model.WeightList((pe // 2) * 8, 8, pe % 2) for pe in range(case.pes)])
    acts, weights = random_lists(rng, layer, case.pes, 0.6, 0.4)
    for cluster, words in enumerate(acts[0]):
        case.load_buffer_any(layer.act_address(0, cluster), words)
    sources = [side for side in traffic.inputs if LEGAL[side](x, y, x, y)]
    for cluster in range(model.CLUSTERS):
        for pe in range(case.pes):
            sram, base, _ = layer.weight_address(pe, 0)
            source = sources[(cluster + pe) % len(sources)]
            packet = model.weight_packet(x, y, cluster, sram, base, weights[cluster][pe][0])
            traffic.send(source, packet)
    script.mesh_sync()
    script.fabric_sync(64)
    case.run_layer(layer)


def mesh(name, pes, seed, first, second):
    case = Case(name, pes, seed=seed, x=first[0], y=first[1])
    case.script.note(1)
    mesh_position(case, weights_by_mesh=True)
    case.script.core_reset(True)
    case.script.core_reset(False, position=second)
    case.tile.core_reset()
    case.tile.x, case.tile.y = second
    case.script.note(2)
    mesh_position(case, weights_by_mesh=False)
    return case


# B1 stepping: STATUS.SAT and the one-credit grant

CLIP_ACTS = (1, 127, -128, 0)


def load_clip_acts(case, act_base):
    """One activation of coordinate 0 for each cluster, at word act_base + c: 1, 127, -128 and none."""
    for cluster, value in enumerate(CLIP_ACTS):
        case.load_buffer_any(act_base + cluster, model.encode_list([(0, value)] if value else []))


def clip_layer(case, targets, log2s=2, act_base=0, weight_base=0):
    """A one-group layer whose output n sums to targets[n], with scale 1 and no shift, so that it clips exactly where a
    target lies outside -128 to 127. Its weight lists are written."""
    pes = case.pes
    weights = [[[[]] for _ in range(pes)] for _ in range(model.CLUSTERS)]
    for output, target in enumerate(targets):
        slot, pe = divmod(output, pes)
        for cluster, weight in enumerate(realize(target, CLIP_ACTS[:3])):
            if weight:
                weights[cluster][pe][0].append((slot, weight))
    lists = [model.WeightList(weight_base + (pe // 2) * 8, 8, pe % 2) for pe in range(pes)]
    layer = model.Layer(log2s=log2s, passes=1, groups=1, act_base=act_base, act_words=1, scale=1, shift=0, zero=0,
                        weight_lists=lists)
    words = [[[model.encode_list(pairs) for pairs in per_pass] for per_pass in per_pe] for per_pe in weights]
    case.place_lists(layer, [], words)
    return layer


def in_range(rng, count):
    """Outputs that clip nowhere, the range's two ends among them."""
    targets = [127, -128] + [rng.randint(-120, 120) for _ in range(count - 2)]
    rng.shuffle(targets)
    return targets


def run_clip_layer(case, targets, **placement):
    layer = clip_layer(case, targets, **placement)
    case.script.fabric_sync()
    result = case.run_layer(layer)
    assert result.clipped == any(not -128 <= target <= 127 for target in targets)
    return result


def sat_flag(pes):
    case = Case("sat_flag", pes, seed=13)
    script = case.script
    rng = case.rng
    outputs = 4 * pes
    load_clip_acts(case, 0)
    script.fabric_sync()

    # clear from reset, and not set by outputs at the ends of the range
    script.note(1)
    script.axi_read(model.REG_STATUS, 0)
    run_clip_layer(case, in_range(rng, outputs))
    script.axi_read(model.REG_STATUS, 0, 0x3)

    # each lane alone, above the range and below it, then cleared by a write of one
    script.note(2)
    for pe in range(pes):
        for value in (128, -129):
            targets = in_range(rng, outputs)
            targets[rng.randrange(4) * pes + pe] = value
            run_clip_layer(case, targets)
            script.axi_read(model.REG_STATUS, 0, 0x3)
            case.write_status(model.STATUS_SAT)
            script.axi_read(model.REG_STATUS, 0, 0x3)

    # held through a layer without clips, idle time, writes without bit 2 and a write of bit 2 with its byte off
    script.note(3)
    targets = in_range(rng, outputs)
    targets[pes + 1] = 30000
    run_clip_layer(case, targets)
    run_clip_layer(case, in_range(rng, outputs))
    script.wait(3000)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    for value, strobe in ((model.STATUS_DONE, 0xF), (0, 0xF), (0xFFFF_FFFF & ~model.STATUS_SAT, 0xF),
                          (model.STATUS_SAT, 0xE)):
        case.write_status(value, strobe)
        script.axi_read(model.REG_STATUS, 0, 0x3)
    script.axi_write(model.REG_IRQ_EN, 0xFFFF_FFFF)
    script.axi_read(model.REG_IRQ_EN, 1)
    script.axi_write(model.REG_IRQ_EN, 0)
    script.axi_read(model.REG_STATUS, 0, 0x3)

    # set again while set, then cleared by its own byte alone, and a clear of a clear flag
    script.note(4)
    targets = in_range(rng, outputs)
    targets[0] = -20000
    run_clip_layer(case, targets)
    case.write_status(model.STATUS_SAT, 0x1)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    case.write_status(model.STATUS_SAT)
    script.axi_read(model.REG_STATUS, 0, 0x3)

    # every lane at once, cleared together with DONE
    script.note(5)
    targets = [rng.choice((200, -200)) for _ in range(outputs)]
    layer = clip_layer(case, targets)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(layer)
    case.collect(fills, timeout)
    script.wait_done(timeout, keep=True)
    script.axi_read(model.REG_STATUS, model.STATUS_DONE, 0x3)
    case.write_status(model.STATUS_DONE | model.STATUS_SAT)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    return case


def sat_race(pes):
    """A clear of SAT timed against a layer's only clip, in three layers whose clips lie one cycle apart."""
    case = Case("sat_race", pes, seed=14)
    script = case.script
    rng = case.rng
    load_clip_acts(case, 0)
    for step, (slot, pe) in enumerate(((9, 1), (10, 1), (11, pes - 1))):
        script.note(step + 1)
        targets = in_range(rng, 16 * pes)
        targets[slot * pes + pe] = 200
        layer = clip_layer(case, targets, log2s=4)
        script.fabric_sync()
        case.set_layer(layer)
        case.sat_race(layer, RACE_MEASURE)
        case.sat_race(layer, RACE_CLEAR)
    script.sat_race(RACE_CHECK)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    return case


def sat_reset(pes):
    """Each reset alone clears SAT in the middle of a layer, a buffer read and mesh streams, and the flag works again
    from the first cycle after it."""
    case = Case("sat_reset", pes, seed=15, x=1, y=1)
    script = case.script
    rng = case.rng
    clip_targets = [rng.choice((300, -300)) if index % 5 == 0 else rng.randint(-100, 100) for index in range(4 * pes)]
    # the clip layer's lists sit apart from the dense layer's
    placement = dict(act_base=1000, weight_base=160)

    script.note(1)
    load_clip_acts(case, 1000)
    run_clip_layer(case, clip_targets, **placement)
    script.axi_read(model.REG_STATUS, 0, 0x3)

    # the core_clk reset, with a dense layer whose outputs stay in range still running
    script.note(2)
    quiet, _, _ = workload_layer(case, groups=4, shift=24)
    script.fabric_sync()
    result, _, _ = case.start_layer(quiet)
    assert not result.clipped
    script.fabric_config(stall_chance=200, stall_length=20)
    case.read_buffer(0, 40)
    for side, exit, destination in ACROSS:
        packet = model.Packet(*destination, 0, model.KIND_OUTPUT, rng.getrandbits(64), [rng.getrandbits(64) for _ in range(60)])
        for flit in packet.flits():
            script.mesh(side, flit, SIDE_INDEX[exit])
    script.wait(300)
    script.axi_read(model.REG_STATUS, model.STATUS_BUSY, 0x3)
    script.core_reset(True)
    script.wait(8)
    # the reset has reached the top
    script.sat(SAT_CLEAR)
    script.axi_read(model.REG_STATUS, 0, 0x1B)
    script.core_reset(False)
    case.tile.core_reset()
    script.fabric_config()
    load_clip_acts(case, 1000)
    script.core_first_read()
    run_clip_layer(case, clip_targets, **placement)
    script.axi_read(model.REG_STATUS, 0, 0x3)

    # the cfg_clk reset, with a read outstanding, the same kind of layer and mesh streams that pass through it
    script.note(3)
    quiet, _, _ = workload_layer(case, groups=4, shift=24)
    script.fabric_sync()
    result, fills, timeout = case.start_layer(quiet)
    assert not result.clipped
    for side, exit, destination in ACROSS:
        packet = model.Packet(*destination, 0, model.KIND_OUTPUT, rng.getrandbits(64), [rng.getrandbits(64) for _ in range(40)])
        for flit in packet.flits():
            script.mesh(side, flit, SIDE_INDEX[exit])
    script.wait(200)
    case.cfg_reset(True, pending_read=True)
    script.wait(30)
    case.cfg_reset(False, status_first=True)
    script.axi_read(model.REG_QUANT, 0)
    case.collect(fills, timeout)
    script.wait_done(timeout)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    script.mesh_sync()

    # the registers are back at reset, and the flag is set and cleared as before
    script.note(4)
    run_clip_layer(case, clip_targets, **placement)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    case.write_status(model.STATUS_SAT)
    script.axi_read(model.REG_STATUS, 0, 0x3)
    return case


def pack_fixed(pairs, count):
    """List words of exactly count entries each, the last one aside."""
    entries = model.list_entries(pairs)
    return [model.pack_word(entries[index:index + count], index + count >= len(entries))
            for index in range(0, len(entries), count)]


def queue_credit(pes):
    """Weight words of two and then three entries, which a PE takes in one cycle or one and a half, so that the credit
    rule bounds a PE's rate. PEs 0 and 1 have a weight SRAM each and the others no list, so no SRAM is shared."""
    case = Case("queue_credit", pes, seed=16)
    script = case.script
    rng = case.rng
    reduction = 125
    act_words = reduction // model.ENTRIES_PER_WORD
    groups = model.BUFFER_WORDS // (model.CLUSTERS * act_words)
    script.queues(judge=False)
    for step, entries in enumerate((2, 3)):
        script.note(step + 1)
        words_each = math.ceil(4 * reduction / entries)
        lists = [model.WeightList(0, words_each if pe < 2 else 0, pe % 2) for pe in range(pes)]
        layer = model.Layer(log2s=2, passes=1, groups=groups, act_base=0, act_words=act_words, scale=1, shift=14, zero=0,
                            weight_lists=lists)
        acts = [[model.encode_list([(k, nonzero(rng)) for k in range(reduction)]) for _ in range(model.CLUSTERS)]
                for _ in range(groups)]
        weights = [[[pack_fixed([(k * 4 + slot, nonzero(rng, -20, 20)) for k in range(reduction) for slot in range(4)], entries)]
                    if pe < 2 else [[]] for pe in range(pes)] for _ in range(model.CLUSTERS)]
        case.place_lists(layer, acts, weights)
        script.fabric_sync(64)
        case.run_layer(layer)
        script.peak(entries)
    script.queues(judge=True)
    return case


def sram_test_mode(pes):
    """Buffer and weight writes made while test_mode is high leave the global buffer and the weight SRAMs as they were,
    because test_mode holds every SRAM's chip enable low. scan_en stays low, as in a capture cycle of the shift mode."""
    case = Case("sram_test_mode", pes, seed=40)
    script = case.script
    rng = case.rng
    spare = 64

    # lists of a small layer and a spare buffer region, written as normal
    script.note(1)
    case.load_buffer(0, [0] * 4 * model.CLUSTERS)
    layer = small_layer(case, act_base=0)
    case.load_buffer(spare, [rng.getrandbits(64) for _ in range(16)])
    script.fabric_sync()

    # the same places written again with test_mode high; the model keeps the old words
    script.note(2)
    script.test_mode(True)
    script.wait(8)
    script.fabric(model.buffer_write_command(0, [rng.getrandbits(64) for _ in range(4 * layer.list_words)]))
    script.fabric(model.buffer_write_command(spare, [rng.getrandbits(64) for _ in range(16)]))
    for cluster in range(model.CLUSTERS):
        for sram in range(2):
            packet = model.weight_packet(case.tile.x, case.tile.y, cluster, sram, 0, [rng.getrandbits(64) for _ in range(16)])
            script.fabric(model.send_command(packet))
    script.fabric_sync(64)
    script.test_mode(False)
    script.wait(8)

    # the old words read back, and the layer runs on its own lists
    script.note(3)
    case.read_buffer(spare, 8)
    case.read_buffer(0, 2 * layer.list_words)
    script.out_sync()
    case.run_layer(layer)

    # writes land again once test_mode is low
    script.note(4)
    case.load_buffer(spare, [rng.getrandbits(64) for _ in range(16)])
    case.read_buffer(spare, 8)
    script.out_sync()
    return case


def closed_by_marker(pairs, rng):
    """One word for each of pairs, then end-of-list on a word that holds no entry."""
    words = [model.pack_word([entry], False, rng.getrandbits(60)) for entry in model.list_entries(pairs)]
    return words + [model.pack_word([], True, rng.getrandbits(60))]


def end_marker(pes):
    """Two passes in which each PE's first weight list ends on a word of no entries. Its weights come one a word, so a
    PE meets the last one before the end word arrives, and the activation met is still waiting when that word reaches
    the head. The word must end the list with no product, which PERF.PEAK shows."""
    case = Case("end_marker", pes, seed=20)
    script = case.script
    rng = case.rng
    reduction = 40
    length = 24
    lists = [model.WeightList((pe // 2) * 2 * length, length, pe % 2) for pe in range(pes)]
    for step, offset in enumerate((0, 1)):
        script.note(step + 1)
        layer = model.Layer(log2s=0, passes=2, groups=1, act_base=256 * step, act_words=reduction // model.ENTRIES_PER_WORD,
                            scale=1, shift=0, zero=0, weight_lists=lists)
        acts = [[model.encode_list([(k, rng.choice((-1, 1))) for k in range(reduction)]) for _ in range(model.CLUSTERS)]
                for _ in range(2)]
        weights = []
        for cluster in range(model.CLUSTERS):
            per_pe = []
            for pe in range(pes):
                meet = 20 + (pe + cluster + offset) % 3
                first = closed_by_marker([(k, rng.choice((-1, 1))) for k in range(meet + 1)], rng)
                second = model.encode_list([(meet + 2 + index, rng.choice((-1, 1))) for index in range(3)])
                per_pe.append([first, second])
            weights.append(per_pe)
        case.place_lists(layer, acts, weights)
        script.fabric_sync(64)
        result = case.run_layer(layer)
        script.axi_read(model.REG_PERF, result.products, 0xFFFF)
    return case


RUNS = {
    "workload": workload,
    "dense32": dense32,
    "saturate": saturate,
    "sparse": sparse,
    "requant": requant,
    "fabric": fabric,
    "mesh_a": lambda pes: mesh("mesh_a", pes, 11, (1, 2), (3, 0)),
    "mesh_b": lambda pes: mesh("mesh_b", pes, 12, (2, 1), (0, 3)),
    "core_reset": core_reset,
    "cfg_reset": cfg_reset,
    "axi": axi,
    "counterexamples": counterexamples,
    "sat_flag": sat_flag,
    "sat_race": sat_race,
    "sat_reset": sat_reset,
    "queue_credit": queue_credit,
    "end_marker": end_marker,
    "sram_test_mode": sram_test_mode,
}


def main():
    pes = model.pes_per_cluster()
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in RUNS.items():
        records, watchdog = build(pes).write(folder)
        print(f"{name}: {records} records, watchdog {watchdog} cycles")


if __name__ == "__main__":
    main()
