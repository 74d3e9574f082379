import random

import pytest

import pec_model as model


def test_word_round_trip():
    entries = [(5, 0), (-128, 15), (127, 3), (0, 15), (-1, 7)]
    word = model.pack_word(entries, True)
    assert model.unpack_word(word) == (entries, True)
    assert (word >> 60) & 7 == 5


def test_invalid_entries_are_ignored():
    word = model.pack_word([(3, 2)], True, filler=(1 << 60) - 1)
    assert model.decode_list([word]) == [(2, 3)]
    assert word & model.list_word_mask(word) == model.pack_word([(3, 2)], True)


def test_coordinates():
    words = [model.pack_word([(1, 0), (2, 0), (3, 4)], False), model.pack_word([(0, 15), (4, 0)], True)]
    assert model.decode_list(words) == [(0, 1), (1, 2), (6, 3), (23, 4)]


def test_list_stops_at_end_flag():
    words = [model.pack_word([(7, 1)], True), model.pack_word([(9, 0)], True)]
    assert model.decode_list(words) == [(1, 7)]


def test_empty_list():
    assert model.encode_list([]) == [1 << 63]
    assert model.decode_list([1 << 63]) == []


@pytest.mark.parametrize("zeros", [0, 14, 15, 16, 17, 31, 32, 33, 100])
def test_long_runs(zeros):
    values = [0] * zeros + [9]
    words = model.encode_outputs(values)
    assert model.decode_list(words) == [(zeros, 9)]
    entries = [entry for word in words for entry in model.unpack_word(word)[0]]
    assert entries[:-1] == [(0, 15)] * (zeros // 16)
    assert entries[-1] == (9, zeros % 16)


def test_encoder_packs_five_per_word():
    values = [1, 2, 3, 4, 5, 6, 0, 0, 7]
    words = model.encode_outputs(values)
    assert len(words) == 2
    assert [(word >> 60) & 7 for word in words] == [5, 2]
    assert [word >> 63 for word in words] == [0, 1]


def test_encoder_all_zero_group():
    assert model.encode_outputs([0] * 64) == [1 << 63]


def test_varied_packing_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        pairs = sorted(rng.sample(range(2000), rng.randint(0, 60)))
        pairs = [(position, rng.choice([value for value in range(-128, 128) if value])) for position in pairs]
        assert model.decode_list(model.encode_list(pairs, rng)) == pairs
        assert model.decode_list(model.encode_list(pairs)) == pairs


@pytest.mark.parametrize("total, scale, shift, zero, expected", [
    (100, 1, 0, 0, (100, False)),
    (200, 1, 0, 0, (127, True)),
    (-200, 1, 0, 0, (-128, True)),
    (8, 1, 4, 0, (1, False)),
    (7, 1, 4, 0, (0, False)),
    (-8, 1, 4, 0, (0, False)),
    (-9, 1, 4, 0, (-1, False)),
    (24, 1, 4, 0, (2, False)),
    (-24, 1, 4, 0, (-1, False)),
    (0, 1, 0, 17, (17, False)),
    (120, 1, 0, 10, (127, True)),
    (-120, 1, 0, -10, (-128, True)),
    (33554428, 1, 19, 0, (64, False)),
    (-(1 << 25), 0xFFFF, 31, 0, (-128, True)),
    (-(1 << 25), 1, 31, 3, (3, False)),
])
def test_requantize(total, scale, shift, zero, expected):
    assert model.requantize(total, scale, shift, zero) == expected


def test_saturation_order():
    near = 520 * 127 * 127
    assert model.saturate(model.saturate(near + 16129) - 16129) == model.PSUM_LIMIT - 16129
    assert model.saturate(near + 16129 - 16129) == near


def tile_with(pes, weights, acts, slots_log2, passes=1, groups=1, words=None, revision="a0"):
    """A tile whose every cluster holds the given lists. weights[pe][pass] and acts[pass] are (coordinate, value) pairs."""
    tile = model.Tile(pes, revision=revision)
    act_words = words or max(len(model.encode_list(pairs)) for pairs in acts)
    for number, pairs in enumerate(acts):
        for cluster in range(model.CLUSTERS):
            tile.write_buffer((model.CLUSTERS * number + cluster) * act_words, model.encode_list(pairs))
    lists = []
    for pe in range(pes):
        encoded = [model.encode_list(pairs) for pairs in weights[pe]]
        length = max(len(words) for words in encoded)
        for index, words in enumerate(encoded):
            for cluster in range(model.CLUSTERS):
                tile.write_weights(cluster, 0, 64 * pe + index * length, words)
        lists.append(model.WeightList(64 * pe, length, 0))
    layer = model.Layer(log2s=slots_log2, passes=passes, groups=groups, act_words=act_words, weight_lists=lists)
    return tile, layer


def test_dot_products_and_reduction():
    pes = 2
    weights = [[[(0, 2), (1, 3), (5, 4)]], [[(4, -1)]]]
    acts = [[(0, 10), (2, 5)]]
    tile, layer = tile_with(pes, weights, acts, slots_log2=2)
    result = tile.run_layer(layer)
    group = result.groups[0]
    # slot o of PE p lands at n = o * P + p, four clusters summed
    assert group.sums[0 * pes + 0] == 4 * 2 * 10
    assert group.sums[1 * pes + 0] == 4 * 3 * 10
    assert group.sums[1 * pes + 1] == 0
    assert group.sums[0 * pes + 1] == 0
    assert result.products == 4 * 2


def test_passes_carry_and_groups_restart():
    pes = 1
    weights = [[[(0, 1)], [(0, 2)]]]
    acts = [[(0, 3)], [(0, 5)], [(0, 7)], [(0, 11)]]
    tile, layer = tile_with(pes, weights, acts, slots_log2=0, passes=2, groups=2)
    result = tile.run_layer(layer)
    assert [group.sums[0] for group in result.groups] == [4 * (3 + 10), 4 * (7 + 22)]


def test_saturated_reduction_fits():
    assert 4 * model.PSUM_LIMIT < (1 << 25)


def test_register_clamps():
    layer = model.Layer(log2s=7, passes=0, groups=0, act_words=200, weight_lists=[model.WeightList(0, 400, 1)])
    assert layer.slots == 32 and layer.pass_count == 1 and layer.group_count == 1 and layer.list_words == 128
    assert layer.weight_address(0, 0) == (1, 0, 256)
    writes = dict(layer.registers(4))
    assert writes[model.REG_LAYER] == 7
    assert writes[model.REG_WLIST] == (400 << 8) | (1 << 24)


def test_activation_addresses_wrap():
    layer = model.Layer(act_base=1000, act_words=32)
    assert layer.act_address(0, 0) == 1000
    assert layer.act_address(0, 1) == (1000 + 32) % 1024
    assert layer.act_address(2, 3) == (1000 + 11 * 32) % 1024


def test_staging_fills_alternate():
    staging = model.Staging()
    assert staging.write_layer(list(range(3))) == [(0, [0, 1, 2])]
    fills = staging.write_layer(list(range(130)))
    assert [(bank, len(words)) for bank, words in fills] == [(1, 128), (0, 2)]
    assert staging.counts == [2, 128]


def test_staging_exact_fill_is_flagged():
    staging = model.Staging()
    with pytest.raises(model.StagingAmbiguous):
        staging.write_layer(list(range(128)))


@pytest.mark.parametrize("x, y, dst, expected", [
    (1, 1, (2, 0, 0), "e"),
    (1, 1, (0, 3, 0), "w"),
    (1, 1, (1, 3, 4), "s"),
    (1, 1, (1, 0, 4), "n"),
    (1, 1, (1, 1, 2), "c2"),
    (1, 1, (1, 1, 6), "gb"),
])
def test_route(x, y, dst, expected):
    assert model.route(x, y, *dst) == expected


def test_mesh_path_is_x_then_y():
    mesh = model.Mesh(4)
    packet = model.Packet(3, 0, model.PORT_BUFFER, model.KIND_OUTPUT, 0x10, [1, 2])
    hops = mesh.deliver(0, 2, packet)
    assert [exit for _, _, exit in hops] == ["e", "e", "e", "n", "n", "gb"]
    assert mesh.tiles[(3, 0)].buffer[0x10:0x12] == [1, 2]


def test_flit_layout():
    flit = model.make_flit(0x1234, 3, 2, 5, 1, True)
    assert model.flit_fields(flit) == {"data": 0x1234, "dst_x": 3, "dst_y": 2, "dst_port": 5, "kind": 1, "last": True}


def test_data_flits_carry_their_own_routing_fields():
    packet = model.Packet(2, 1, 0, model.KIND_OUTPUT, 0xA, [1, 2], data_routes=[0x3FF, 0])
    header, middle, last = (model.flit_fields(flit) for flit in packet.flits())
    assert (header["dst_x"], header["dst_y"], header["kind"], header["last"]) == (2, 1, model.KIND_OUTPUT, False)
    assert (middle["data"], middle["dst_x"], middle["dst_port"], middle["kind"], middle["last"]) == (1, 3, 7, 7, False)
    assert (last["data"], last["dst_x"], last["kind"], last["last"]) == (2, 0, 0, True)


def test_streams_whole_packets_in_order():
    first = model.Packet(2, 1, 0, 2, 0xA, [1, 2])
    second = model.Packet(2, 1, 0, 2, 0xB, [3])
    third = model.Packet(2, 1, 0, 2, 0xC, [])
    expected = model.expected_streams(1, 1, [("w", first), ("gb", second), ("w", third)])["e"]
    a, b, c = first.flits(), second.flits(), third.flits()
    assert model.check_stream(expected, b + a + c)
    assert model.check_stream(expected, a + b + c)
    assert not model.check_stream(expected, c + a + b)
    assert not model.check_stream(expected, a[:1] + b + a[1:] + c)


def test_fabric_commands():
    words = model.buffer_write_command(4, [1, 2, 3])
    assert words[0] == model.OP_BUFFER_WRITE | 2 << 8 | 4 << 16
    assert words[1:] == [1 | 2 << 64, 3]
    packet = model.Packet(1, 2, 3, model.KIND_WEIGHT_FILL, 0x1FF, [5, 6])
    command = model.send_command(packet)
    assert command[0] & 7 == model.OP_SEND
    assert (command[0] >> 64) & 0x7FF == (packet.flits()[0] >> 64) & 0x3FF
    assert (command[0] >> 32) & 0xFFFFFFFF == 0x1FF
    assert model.staging_read_command(1, 6, 3, True) == model.OP_STAGING_READ | 3 << 8 | (128 + 6) << 16 | 1 << 26


def clipping_tile(revision, weight=5, zero=0):
    """A one-output layer whose sum is 4 x weight x 10, so 200 for the default weight."""
    tile, layer = tile_with(1, [[[(0, weight)]]], [[(0, 10)]], slots_log2=0, revision=revision)
    layer.zero = zero
    return tile, layer


def test_revision_defaults_to_a0():
    assert model.Tile(3).revision == "a0"
    with pytest.raises(ValueError):
        model.Tile(3, revision="b2")


def test_a0_status_bit_2_reads_zero():
    tile, layer = clipping_tile("a0")
    assert tile.run_layer(layer).clipped
    assert tile.status_sat == 0
    tile.write_status(model.STATUS_SAT)
    assert tile.status_sat == 0


def test_b1_flag_is_set_by_a_clip_and_held():
    tile, layer = clipping_tile("b1")
    assert tile.status_sat == 0
    assert tile.run_layer(layer).clipped
    assert tile.status_sat == model.STATUS_SAT
    layer.zero = -100
    assert not tile.run_layer(layer).clipped
    assert tile.status_sat == model.STATUS_SAT


@pytest.mark.parametrize("weight, zero", [(5, -73), (-5, 72)])
def test_b1_flag_needs_a_clip(weight, zero):
    # the outputs are exactly 127 and -128
    tile, layer = clipping_tile("b1", weight, zero)
    result = tile.run_layer(layer)
    assert result.groups[0].outputs[0] in (127, -128)
    assert not result.clipped
    assert tile.status_sat == 0


@pytest.mark.parametrize("value, strobe, cleared", [
    (model.STATUS_SAT, 0xF, True),
    (model.STATUS_SAT, 0x1, True),
    (0xFFFF_FFFF, 0xF, True),
    (model.STATUS_SAT, 0xE, False),
    (model.STATUS_DONE, 0xF, False),
    (0xFFFF_FFFF & ~model.STATUS_SAT, 0xF, False),
    (0, 0xF, False),
])
def test_b1_write_one_clears(value, strobe, cleared):
    tile, layer = clipping_tile("b1")
    tile.run_layer(layer)
    tile.write_status(value, strobe)
    assert tile.status_sat == (0 if cleared else model.STATUS_SAT)


@pytest.mark.parametrize("reset", ["core_reset", "cfg_reset"])
def test_b1_either_reset_clears(reset):
    tile, layer = clipping_tile("b1")
    tile.run_layer(layer)
    getattr(tile, reset)()
    assert tile.status_sat == 0
