import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import bp_model as model  # noqa: E402
import gen_cases  # noqa: E402

BANKS = 8
WORDS_PER_COLUMN = model.PACKET_ROWS
SIMPLE_RUNS = ("workload", "conflict", "gaps", "twotiles", "reset_fabric")


@dataclass
class Packet:
    beats: list
    window_column: int
    last: bool
    positions: list


@dataclass
class Counts:
    walk: int = 0
    conflict: int = 0
    loader: int = 0
    parity: int = 0
    first_load: int = 0
    bubble: int = 0
    drain: int = 0
    total: int = 0
    updates: int = 0
    held_beats: int = 0

    def rate(self, lanes):
        return self.updates / (lanes * self.total)


def split_packets(case, slice_model):
    packets = []
    start = 0
    views = iter(slice_model.view_results)
    for index, beat in enumerate(case.beats):
        if not beat.last:
            continue
        beats = case.beats[start:index + 1]
        header, result = next(views)
        window_column = header.window_columns[case.geometry.slice_index]
        packets.append(Packet(beats, window_column, header.last, result.positions))
        start = index + 1
    return packets


def phase_requests(positions, column, phase, lanes, slot):
    words = {}
    for lane in range(lanes):
        z_slice = lane + lanes * phase
        position = positions[column * model.Z_SLICES + z_slice]
        if position is None:
            continue
        bank = position.row % BANKS
        address = slot * 128 + (position.row // BANKS) * 64 + position.column
        words.setdefault(bank, set()).add(address)
    return {bank: sorted(addresses) for bank, addresses in words.items()}


@dataclass
class Loader:
    pending: list = field(default_factory=lambda: [0] * BANKS)
    view: int = -1
    written: dict = field(default_factory=dict)

    def empty(self):
        return not any(self.pending)

    def write(self, banks):
        for bank in banks:
            self.pending[bank] -= 1
        self.written[self.view] = self.written.get(self.view, 0) + len(banks)

    def loaded(self, view):
        return self.written.get(view, 0) == 64 * WORDS_PER_COLUMN


def beat_role(packet, index):
    if index < 3:
        return "header", -1
    packet_column = (index - 3) // 2
    half = (index - 3) % 2
    window_index = packet_column - packet.window_column
    if not 0 <= window_index < model.WINDOW_COLUMNS:
        return "outside", -1
    if half == 1 and window_index >= 1:
        return "forming", window_index - 1
    return "window", -1


def simulate(packets, lanes):
    phases = 8 // lanes
    counts = Counts(updates=len(packets) * model.VOXELS)
    loader = Loader()

    stream_packet, stream_beat, idle_left = 0, 0, 0
    slot_owner = [None, None]

    walk_view, walk_column, walk_phase = 0, 0, 0
    outstanding = None
    enabled_count = 0
    drain_left = 0
    started = False
    cycle = 0

    while walk_view < len(packets) or drain_left:
        # walk
        if drain_left:
            drain_left -= 1
            counts.drain += 1
        elif outstanding is None:
            if walk_column == 0 and walk_phase == 0 and not loader.loaded(walk_view):
                if started:
                    counts.bubble += 1
                else:
                    counts.first_load += 1
                enabled_count += 1
            elif walk_phase == 0 and enabled_count % 2:
                counts.parity += 1
                enabled_count += 1
            else:
                started = True
                outstanding = phase_requests(packets[walk_view].positions, walk_column,
                                             walk_phase, lanes, walk_view % 2)
        requested_banks = set(outstanding) if outstanding is not None else set()

        # stream offer
        offered = None
        if stream_packet < len(packets):
            if idle_left > 0:
                idle_left -= 1
            else:
                offered = beat_role(packets[stream_packet], stream_beat)

        # loader writes a bank no lane reads, or every bank when it has priority
        priority = offered is not None and offered[0] in ("window", "forming") \
            and not loader.empty()
        writes = [bank for bank in range(BANKS) if loader.pending[bank]
                  and (priority or bank not in requested_banks)]
        loader.write(writes)

        # crossbar
        freed_slot = None
        if outstanding is not None:
            blocked = requested_banks & set(writes)
            for bank in requested_banks - blocked:
                outstanding[bank].pop(0)
                if not outstanding[bank]:
                    del outstanding[bank]
            if outstanding:
                if blocked:
                    counts.loader += 1
                else:
                    counts.conflict += 1
            else:
                outstanding = None
                counts.walk += 1
                enabled_count += 1
                walk_phase += 1
                if walk_phase == phases:
                    walk_phase = 0
                    walk_column += 1
                if walk_column == model.TILE_COLUMNS:
                    freed_slot = walk_view % 2
                    if packets[walk_view].last:
                        drain_left = model.DRAIN_BEATS
                    walk_column = 0
                    walk_view += 1

        # stream accept
        if offered is not None:
            role = offered[0]
            accept = True
            if stream_beat == 0 and slot_owner[stream_packet % 2] is not None:
                accept = False
            if role == "forming" and not loader.empty():
                accept = False
            if accept:
                if stream_beat == 0:
                    slot_owner[stream_packet % 2] = stream_packet
                if role == "forming":
                    loader.view = stream_packet
                    loader.pending = [2] * BANKS
                stream_beat += 1
                if stream_beat == len(packets[stream_packet].beats):
                    stream_packet += 1
                    stream_beat = 0
                if stream_packet < len(packets):
                    idle_left = packets[stream_packet].beats[stream_beat].idle
            elif role != "header":
                counts.held_beats += 1

        if freed_slot is not None:
            slot_owner[freed_slot] = None
        cycle += 1

    counts.total = cycle
    parts = (counts.walk + counts.conflict + counts.loader + counts.parity
             + counts.first_load + counts.bubble + counts.drain)
    assert parts == counts.total, (parts, counts.total)
    return counts


def load_case(name):
    case = gen_cases.BUILDERS[name]()
    slice_model = case.run_model(keep_view_results=True)
    assert slice_model.malformed_packets == 0 and slice_model.views_walked > 0
    return case, split_packets(case, slice_model), slice_model


def row_step_range(slice_model):
    steps = [column.step for _, result in slice_model.view_results
             for column in result.columns]
    return min(steps) / 256, max(steps) / 256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="workload", choices=SIMPLE_RUNS)
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 4, 8])
    arguments = parser.parse_args()

    case, packets, slice_model = load_case(arguments.case)
    low, high = row_step_range(slice_model)
    print(f"case {arguments.case}: {len(packets)} views, "
          f"{sum(len(packet.beats) for packet in packets)} beats, "
          f"row step {low:.3f} to {high:.3f} rows")

    columns = ("walk", "conflict", "loader", "parity", "first_load", "bubble",
               "drain", "total")
    print(f"{'lanes':>5s} " + " ".join(f"{name:>10s}" for name in columns)
          + f" {'rate':>6s} {'held':>6s}")
    for lanes in arguments.lanes:
        counts = simulate(packets, lanes)
        print(f"{lanes:5d} " + " ".join(f"{getattr(counts, name):10d}" for name in columns)
              + f" {counts.rate(lanes):6.3f} {counts.held_beats:6d}")


if __name__ == "__main__":
    main()
