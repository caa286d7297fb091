import math
import sys
import traceback
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import bp_model as model  # noqa: E402
import cycles  # noqa: E402
import gen_cases  # noqa: E402


# geometry against floating point

def test_cos_sin_error():
    worst = 0.0
    for angle in range(65536):
        cos, sin = model.cordic_cos_sin(angle)
        theta = 2 * math.pi * angle / 65536
        worst = max(worst, abs(cos / 32768 - math.cos(theta)),
                    abs(sin / 32768 - math.sin(theta)))
    assert worst < 2e-4, worst


_workload = None


def workload_views():
    global _workload
    if _workload is None:
        case = gen_cases.workload_case()
        _workload = case.geometry, case.run_model(keep_view_results=True).view_results
    return _workload


def exact_projection(geometry, header, column, z_slice):
    theta = 2 * math.pi * header.angle / 65536
    x = geometry.tile_x0 + column % model.TILE_X_COLUMNS
    y = geometry.tile_y0 + column // model.TILE_X_COLUMNS
    z = geometry.tile_z0 / 16 + z_slice * geometry.slice_pitch / 256
    length = geometry.source_radius - (x * math.cos(theta) + y * math.sin(theta))
    lateral = y * math.cos(theta) - x * math.sin(theta)
    center_column = geometry.center_column / 256
    u = center_column + geometry.column_scale * lateral / length
    v = (geometry.center_row / 256
         + geometry.row_scale * (z - header.source_z / 16) / length
         + geometry.row_tilt / 4096 * (u - center_column))
    weight = (geometry.source_radius / length) ** 2
    return u, v, weight


def test_workload_projection():
    geometry, views = workload_views()
    worst_u = worst_v = worst_weight = 0.0
    for header, result in views:
        for n, column in enumerate(result.columns):
            for k in range(model.Z_SLICES):
                u, v, weight = exact_projection(geometry, header, n, k)
                worst_u = max(worst_u, abs(column.u / 256 - u))
                worst_v = max(worst_v, abs(model.voxel_row(column, k) / 256 - v))
                worst_weight = max(worst_weight, abs(column.weight / 16384 / weight - 1))
    assert worst_u < 0.05, worst_u
    assert worst_v < 0.05, worst_v
    assert worst_weight < 0.005, worst_weight


# arithmetic by hand

def test_interpolation():
    samples = [[0] * model.WINDOW_COLUMNS for _ in range(model.PACKET_ROWS)]
    samples[3][10], samples[3][11] = 100, 200
    samples[4][10], samples[4][11] = 300, 500
    position = model.VoxelPosition(row=3, row_fraction=128, column=10, column_fraction=64)
    assert model.interpolate(samples, position) == 15564800


def test_rounding_ties():
    half = 1 << 23
    cases = {
        half: 0,
        3 * half: 2,
        5 * half: 2,
        -half: 0,
        -3 * half: -2,
        half + 1: 1,
        half - 1: 0,
        -half - 1: -1,
    }
    for product, expected in cases.items():
        assert model.round_contribution(product) == expected, product
    assert model.is_rounding_tie(3 * half) and not model.is_rounding_tie(half + 1)

    # flat neighbourhood at the largest weight
    flat = {32640: 8355712, -32640: -8355712, 32384: 8290178, -32384: -8290178}
    for sample, expected in flat.items():
        product = sample * 65536 * 65535
        assert model.is_rounding_tie(product)
        assert model.round_contribution(product) == expected, sample


def test_saturation():
    largest = 0x7FFFFFFF
    smallest = -0x80000000
    assert model.accumulate(largest - 5, 10) == largest
    assert model.accumulate(smallest + 3, -8388480) == smallest
    assert model.accumulate(largest, -8388480) == 2139095167
    assert model.accumulate(smallest, 8388223) == -2139095425

    total = -8388480
    for _ in range(255):
        total = model.accumulate(total, -8388480)
    assert total == -2147450880
    assert model.accumulate(total, -8388480) == smallest


def test_drain_order():
    sums = [n * 8 + k for n in range(model.TILE_COLUMNS) for k in range(model.Z_SLICES)]
    sums[5] = -1
    beats = model.drain_beats(sums)
    assert len(beats) == 1024
    assert [last for _, last in beats].count(True) == 1 and beats[-1][1]
    data, _ = beats[0]
    assert [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)] == [0, 1, 2, 3]
    data, _ = beats[1]
    assert [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)] == [4, 0xFFFFFFFF, 6, 7]
    data, _ = beats[1023]
    assert data >> 96 == 511 * 8 + 7


# packets

def tiny_geometry():
    detector = gen_cases.Detector(columns=65, center_column=32.0, center_row=8.0)
    pi_table = gen_cases.pi_band(detector, 8.0, 0.0)
    return gen_cases.make_geometry(detector, 3, (-16, -8), 0.0, pi_table)


def tiny_slice():
    slice_model = model.SliceModel()
    for address, data in model.geometry_writes(tiny_geometry()):
        assert slice_model.write_register(address, data) == model.OKAY
    assert slice_model.write_register(model.CTRL, 1) == model.OKAY
    return slice_model


def tiny_packet(first=False, last=False, columns=65, window=0, length=None, value=1000):
    header = model.ViewHeader(0, 0, 2, columns, first, last, [window] * model.SLICE_COUNT)
    samples = [[value + 7 * row - 3 * column for row in range(16)] for column in range(columns)]
    beats = gen_cases.packet_beats(header, samples)
    if length is not None:
        extra = [gen_cases.Beat(beats[-1].data) for _ in range(max(length - len(beats), 0))]
        beats = [replace(beat, last=False) for beat in beats + extra][:length]
        beats[-1].last = True
    return beats


def feed(slice_model, beats):
    for beat in beats:
        slice_model.receive_beat(beat.data, beat.last)


def status(slice_model):
    return slice_model.read_register(model.STATUS)[1]


def test_good_tiny_tile():
    slice_model = tiny_slice()
    feed(slice_model, tiny_packet(first=True, last=True))
    assert slice_model.malformed_packets == 0
    assert len(slice_model.voxel_beats) == 1024
    assert status(slice_model) == model.TILE_DONE | model.IDLE
    assert any(data for data, _ in slice_model.voxel_beats)


def test_malformed_packets():
    bad_packets = {
        "short": tiny_packet(first=True, last=True, length=20),
        "long": tiny_packet(first=True, last=True, length=140),
        "header only": tiny_packet(first=True, last=True, length=1),
        "no columns": tiny_packet(first=True, last=True, columns=0),
        "too many columns": tiny_packet(first=True, last=True, columns=511),
        "window beyond": tiny_packet(first=True, last=True, window=1),
    }
    for name, beats in bad_packets.items():
        slice_model = tiny_slice()
        feed(slice_model, beats)
        assert slice_model.malformed_packets == 1, name
        assert status(slice_model) & model.PACKET_ERROR, name
        assert not slice_model.tile_open and slice_model.views_walked == 0, name
        assert slice_model.voxel_beats == [], name

        # the next packet starts cleanly
        feed(slice_model, tiny_packet(first=True, last=True))
        assert slice_model.malformed_packets == 1 and len(slice_model.voxel_beats) == 1024, name


def test_long_packet_discards_to_next_last():
    slice_model = tiny_slice()
    long_packet = tiny_packet(first=True, length=133)
    long_packet[-1].last = False
    long_packet += tiny_packet(first=True, last=True)
    feed(slice_model, long_packet)
    assert slice_model.malformed_packets == 1
    assert slice_model.voxel_beats == [] and slice_model.views_walked == 0


def test_view_without_tile():
    slice_model = tiny_slice()
    feed(slice_model, tiny_packet(last=True))
    assert slice_model.malformed_packets == 0 and slice_model.views_walked == 0
    assert status(slice_model) == model.IDLE


def test_first_abandons_open_tile():
    reference = tiny_slice()
    feed(reference, tiny_packet(first=True, last=True, value=-500))

    slice_model = tiny_slice()
    feed(slice_model, tiny_packet(first=True, value=2000))
    assert status(slice_model) & model.TILE_OPEN
    feed(slice_model, tiny_packet(first=True, last=True, value=-500))
    assert slice_model.voxel_beats == reference.voxel_beats
    assert slice_model.registers.values[model.VIEW_COUNT] == 2


def test_malformed_first_keeps_open_tile():
    reference = tiny_slice()
    feed(reference, tiny_packet(first=True, value=2000))
    feed(reference, tiny_packet(last=True, value=-500))

    slice_model = tiny_slice()
    feed(slice_model, tiny_packet(first=True, value=2000))
    feed(slice_model, tiny_packet(first=True, last=True, columns=0, length=4))
    feed(slice_model, tiny_packet(last=True, value=-500))
    assert slice_model.malformed_packets == 1
    assert slice_model.voxel_beats == reference.voxel_beats


def test_enable_clear_discards():
    slice_model = tiny_slice()
    feed(slice_model, tiny_packet(first=True))
    assert slice_model.write_register(model.CTRL, 0) == model.OKAY
    assert not slice_model.tile_open
    feed(slice_model, tiny_packet(last=True))
    feed(slice_model, tiny_packet(first=True, last=True))
    assert slice_model.voxel_beats == [] and slice_model.views_walked == 1


def test_enable_clear_lets_view_finish():
    slice_model = tiny_slice()
    packet = tiny_packet(first=True, last=True)
    feed(slice_model, packet[:50])
    assert slice_model.write_register(model.CTRL, 0) == model.OKAY
    feed(slice_model, packet[50:])
    assert len(slice_model.voxel_beats) == 1024 and not slice_model.tile_open


def test_tile_open_until_drained():
    slice_model = tiny_slice()
    slice_model.hold_drains = True
    feed(slice_model, tiny_packet(first=True, last=True))
    feed(slice_model, tiny_packet(first=True, last=True, value=-300))
    assert status(slice_model) == model.TILE_OPEN
    slice_model.take_voxel_beats(1024)
    assert status(slice_model) == model.TILE_DONE | model.TILE_OPEN
    slice_model.take_voxel_beats(1024)
    assert status(slice_model) == model.TILE_DONE | model.IDLE
    assert slice_model.registers.values[model.TILE_COUNT] == 2


def test_enable_restart_in_packet_abandons():
    packets = {
        "well formed": tiny_packet(),
        "malformed": tiny_packet(length=20),
    }
    for name, second in packets.items():
        slice_model = tiny_slice()
        feed(slice_model, tiny_packet(first=True))
        feed(slice_model, second[:10])
        assert slice_model.write_register(model.CTRL, 0) == model.OKAY
        assert slice_model.write_register(model.CTRL, 1) == model.OKAY
        assert status(slice_model) & model.TILE_OPEN, name
        feed(slice_model, second[10:])
        assert not slice_model.tile_open, name
        feed(slice_model, tiny_packet(last=True))
        assert slice_model.voxel_beats == [], name
        assert not status(slice_model) & (model.TILE_OPEN | model.TILE_DONE), name

        # the next tile starts cleanly
        feed(slice_model, tiny_packet(first=True, last=True))
        assert len(slice_model.voxel_beats) == 1024, name


def reconfigure(slice_model):
    for address, data in model.geometry_writes(tiny_geometry()) + [(model.CTRL, 1)]:
        assert slice_model.write_register(address, data) == model.OKAY


def test_system_reset_takes_next_beat_as_header():
    # a system reset asserts both resets, and the source then sends a header
    slice_model = tiny_slice()
    packet = tiny_packet(first=True, last=True)
    feed(slice_model, packet[:40])
    slice_model.reset(system=True)
    reconfigure(slice_model)
    feed(slice_model, packet[40:])
    assert slice_model.malformed_packets == 1
    assert slice_model.voxel_beats == []
    feed(slice_model, packet)
    assert len(slice_model.voxel_beats) == 1024


def test_compute_reset_skips_rest_of_packet():
    # a compute reset alone inside a packet: the rest of the packet is skipped
    # without any check, and the next packet is taken as one
    slice_model = tiny_slice()
    packet = tiny_packet(first=True, last=True)
    feed(slice_model, packet[:40])
    slice_model.reset()
    reconfigure(slice_model)
    feed(slice_model, packet[40:])
    assert slice_model.malformed_packets == 0
    assert not status(slice_model) & model.PACKET_ERROR
    assert slice_model.voxel_beats == []
    feed(slice_model, packet)
    assert len(slice_model.voxel_beats) == 1024


def test_compute_reset_skips_remainder_that_reads_as_packet():
    # the rest of the interrupted packet reads as a well formed packet with
    # FIRST and LAST, and is still skipped
    slice_model = tiny_slice()
    interrupted = tiny_packet(first=True, last=True, columns=200)[:40] + tiny_packet(first=True, last=True)
    for beat in interrupted[:-1]:
        beat.last = False
    feed(slice_model, interrupted[:40])
    slice_model.reset()
    reconfigure(slice_model)
    feed(slice_model, interrupted[40:])
    assert slice_model.malformed_packets == 0
    assert slice_model.voxel_beats == []
    assert not status(slice_model) & (model.TILE_OPEN | model.TILE_DONE | model.PACKET_ERROR)


def test_compute_reset_skips_remainder_read_as_first_without_last():
    # a remainder that reads as FIRST without LAST opens no tile that the
    # following views without FIRST could join
    slice_model = tiny_slice()
    interrupted = tiny_packet(first=True, last=True, columns=200)[:40] + tiny_packet(first=True)
    for beat in interrupted[:-1]:
        beat.last = False
    feed(slice_model, interrupted[:40])
    slice_model.reset()
    reconfigure(slice_model)
    feed(slice_model, interrupted[40:])
    assert not status(slice_model) & model.TILE_OPEN
    feed(slice_model, tiny_packet(last=True))
    assert slice_model.voxel_beats == []


def test_compute_reset_between_packets_and_again_while_skipping():
    # between packets the next beat is a header; a second compute reset while
    # the rest of a packet is skipped keeps skipping it
    slice_model = tiny_slice()
    packet = tiny_packet(first=True, last=True)
    feed(slice_model, packet)
    slice_model.reset()
    reconfigure(slice_model)
    feed(slice_model, packet[:40])
    slice_model.reset()
    feed(slice_model, packet[40:50])
    slice_model.reset()
    reconfigure(slice_model)
    feed(slice_model, packet[50:])
    assert len(slice_model.voxel_beats) == 1024 and slice_model.malformed_packets == 0
    feed(slice_model, packet)
    assert len(slice_model.voxel_beats) == 2048


# port timing

def test_timing_of_workload():
    # the workload run of the bench prints FIGURE cycles 19243
    case = gen_cases.workload_case()
    timing = cycles.port_timing(case, case.run_model(keep_view_results=True))
    assert timing.cycles == 19243, timing.cycles


def test_timing_of_lone_view():
    # no lane reads a bank while the only view loads, so no beat is held
    case = gen_cases.Case("tiny", tiny_geometry(), tiny_packet(first=True, last=True))
    slice_model = tiny_slice()
    slice_model.keep_view_results = True
    feed(slice_model, case.beats)
    timing = cycles.port_timing(case, slice_model)
    assert timing.ready_changes == [], timing.ready_changes


# registers

def test_register_access():
    slice_model = model.SliceModel()
    for address in model.REGISTER_MAP:
        response, data = slice_model.read_register(address)
        expected = model.IDLE if address == model.STATUS else 0
        assert response == model.OKAY and data == expected, hex(address)

    assert slice_model.write_register(model.TILE_X0, 0xFFFFFFFF) == model.OKAY
    assert slice_model.read_register(model.TILE_X0) == (model.OKAY, 0xFFF)
    assert slice_model.registers.geometry().tile_x0 == -1

    assert slice_model.write_register(model.VIEW_COUNT, 1) == model.ERROR
    assert slice_model.write_register(0x040, 1) == model.ERROR
    assert slice_model.write_register(0x180, 1) == model.ERROR
    assert slice_model.write_register(model.CTRL + 2, 1) == model.ERROR
    assert slice_model.write_register(model.CTRL, 1, size=1) == model.ERROR
    assert slice_model.read_register(model.CTRL + 1)[0] == model.ERROR

    assert slice_model.write_register(model.CTRL, 1) == model.OKAY
    assert slice_model.write_register(model.ROW_TILT, 5) == model.ERROR
    assert slice_model.write_register(model.PI_TABLE + 8, 5) == model.ERROR
    assert slice_model.write_register(model.IRQ_ENABLE, 0xFF) == model.OKAY
    assert slice_model.read_register(model.IRQ_ENABLE) == (model.OKAY, 7)

    slice_model.set_flag(model.TILE_DONE | model.PACKET_ERROR)
    assert slice_model.irq
    assert slice_model.write_register(model.STATUS, 0x301) == model.OKAY
    assert status(slice_model) == model.PACKET_ERROR | model.IDLE
    assert slice_model.write_register(model.STATUS, model.PACKET_ERROR) == model.OKAY
    assert not slice_model.irq

    slice_model.reset()
    assert slice_model.read_register(model.CTRL) == (model.OKAY, 0)
    assert slice_model.read_register(model.IRQ_ENABLE) == (model.OKAY, 0)


def test_saturated_flag():
    slice_model = model.SliceModel()
    assert slice_model.write_register(model.IRQ_ENABLE, 0x4) == model.OKAY
    assert slice_model.read_register(model.IRQ_ENABLE) == (model.OKAY, 0x4)

    # totals of exactly 2^31 - 1 and -2^31 still fit, one step further saturates
    for limit, step in ((0x7FFFFFFF, 1), (-0x80000000, -1)):
        slice_model.sums = [limit - step] * model.VOXELS
        result = model.ViewResult([0] * model.VOXELS, [None] * model.VOXELS, [])
        result.contributions[9] = step
        slice_model.add_view(result)
        assert not slice_model.irq and result.overflows == []

        result = model.ViewResult([0] * model.VOXELS, [None] * model.VOXELS, [])
        result.contributions[9] = step
        slice_model.add_view(result)
        assert result.overflowing_columns == [1] and slice_model.irq
        assert slice_model.sums[9] == limit
        assert slice_model.write_register(model.STATUS, model.TILE_DONE) == model.OKAY
        assert slice_model.irq
        assert slice_model.write_register(model.STATUS, model.SATURATED) == model.OKAY
        assert not slice_model.irq

    slice_model.reset()
    assert slice_model.read_register(model.IRQ_ENABLE) == (model.OKAY, 0)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
