import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import bp_model as model  # noqa: E402

BANKS = 8
WORDS_PER_COLUMN = model.PACKET_ROWS
SIMPLE_RUNS = ("workload", "conflict", "gaps", "twotiles", "reset_fabric", "pause", "dense")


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


# register-level timing at LANES = 4

TIMING_LANES = 4
COLUMN_STAGES = 15
TAG_STAGES = 10
SINCOS_LAST_COUNT = 16
ORIGIN_TOP_BIT = 11
LAST_COLUMN = model.TILE_COLUMNS - 1

HEADER0, HEADER1, HEADER2, SAMPLES, DISCARD = range(5)


@dataclass
class Pause:
    view: int
    length: int
    early_writes: int


@dataclass
class Timing:
    cycles: int
    ready_changes: list
    pauses: list


# Edge 0 lies an even number of clk edges after the first edge that sees rst_n
# released, so the count of enabled cycles is even there. The source offers a
# beat in the cycle after the previous one was taken plus its idle cycles, and
# m_vox_tready stays high. Bank requests follow the model's voxel positions.
class SliceTiming:
    def __init__(self, beats, slice_index, view_positions, odd_start=False):
        self.beats = beats
        self.slice_index = slice_index
        self.view_positions = view_positions

        # stream source
        self.beat = 0
        self.offer_edge = beats[0].idle

        # loader
        self.position = HEADER0
        self.ready = True
        self.pending = 0
        self.bank_priority = 0
        self.used = False
        self.column = 0
        self.half = False
        self.count = 0
        self.first = False
        self.last = False
        self.window = 0
        self.tile_open = False
        self.commit_pending = False
        self.commit_last = False
        self.view_start = False

        # sequencer
        self.slot_full = [False, False]
        self.slot_last = [False, False]
        self.slot_view = [0, 0]
        self.load_slot = 0
        self.views_committed = 0
        self.walking = False
        self.count_odd = odd_start
        self.countdown = 0
        self.walk_column = 0
        self.walk_slot = 0
        self.drain_pending = False
        self.stage_valid = [False] * (TAG_STAGES + 1)
        self.stage_phase = [0] * (TAG_STAGES + 1)
        self.stage_column = [0] * (TAG_STAGES + 1)
        self.stage_last = [False] * (TAG_STAGES + 1)
        self.stage_slot = [0] * 3

        # column geometry
        self.sincos_active = False
        self.sincos_count = 0
        self.sincos_done = False
        self.origin_active = False
        self.origin_bit = 0
        self.target_slot = 0
        self.view_ready = [False, False]
        self.column_stages = [(False, 0, 0)] * (COLUMN_STAGES + 1)

        # lanes and crossbar
        self.row_valid = False
        self.row_phase = 0
        self.row_column = (0, 0, 0)
        self.requests = [None] * TIMING_LANES
        self.served = [False] * TIMING_LANES

        # accumulator
        self.input_valid = False
        self.input_tag = (0, 0, False)
        self.gathered_valid = False
        self.gathered_tag = (0, False)
        self.sum_valid = False
        self.sum_tag = (0, False)
        self.drain_start = False
        self.tile_done = False
        self.draining = False
        self.drain_column = 0
        self.read_pending = False
        self.read_pending_last = False
        self.captured_valid = False
        self.captured_last = False
        self.upper_valid = False
        self.upper_last = False
        self.output_valid = False
        self.output_last = False

        # records
        self.edge = 0
        self.ready_trace = []
        self.first_taken = None
        self.last_voxel = None
        self.voxel_beats = 0
        self.pauses = []
        self.pause = None
        self.paused_views = 0
        self.packet_starts = []
        self.sum_edges = []
        self.conflict_stalls = 0
        self.loader_stalls = 0
        self.held_edges = 0
        self.column_edges = []

    def step(self):
        offered = self.beat < len(self.beats) and self.edge >= self.offer_edge
        beat = self.beats[self.beat] if offered else None

        # crossbar
        requests = self.requests
        active = [request is not None and not served
                  for request, served in zip(requests, self.served)]
        serve = []
        for lane in range(TIMING_LANES):
            if not active[lane]:
                serve.append(False)
                continue
            same_word = True
            for lower in range(lane):
                if active[lower] and requests[lower][0] == requests[lane][0]:
                    same_word = requests[lower][1] == requests[lane][1]
                    break
            serve.append(same_word and not self.bank_priority >> requests[lane][0] & 1)
        stall = any(a and not s for a, s in zip(active, serve))
        advance = not stall
        requested = 0
        for lane in range(TIMING_LANES):
            if active[lane]:
                requested |= 1 << requests[lane][0]

        # loader
        transfer = offered and self.ready
        packet_end = transfer and beat.last
        window_end = self.window + 64
        window_bad = window_end >= self.count
        kept = (self.position == SAMPLES and self.used and not window_bad
                and self.window <= self.column <= window_end)
        last_beat = self.half and self.column == (self.count - 1) & 0x1FF
        offset = (self.column - self.window) & 0x1FF

        written = 0
        for bank in range(BANKS):
            lower = self.pending >> bank & 1
            upper = self.pending >> (bank + BANKS) & 1
            if (lower or upper) and (self.bank_priority >> bank & 1 or not requested >> bank & 1):
                written |= 1 << (bank if lower else bank + BANKS)
        pending_after = self.pending & ~written
        new_words = transfer and kept and self.half and offset != 0
        pending_next = 0xFFFF if new_words else pending_after
        at_most_one = (pending_after & 0xFF) & (pending_after >> BANKS) == 0

        load_slot_free = not self.slot_full[self.load_slot]
        header2_ok = not self.used or (load_slot_free and not self.commit_pending)
        hold_needs_empty = kept and self.half
        advance_needs_empty = kept and not self.half
        if self.position == HEADER2:
            ready_hold = header2_ok
        else:
            ready_hold = not hold_needs_empty or at_most_one
        if self.position == HEADER1:
            ready_advance = header2_ok
        else:
            ready_advance = not advance_needs_empty or at_most_one
        if transfer:
            ready_next = packet_end or ready_advance
            needs_empty_next = not packet_end and advance_needs_empty
        else:
            ready_next = ready_hold
            needs_empty_next = hold_needs_empty
        finish = (packet_end and self.position == SAMPLES and last_beat
                  and not window_bad and self.used)
        view_commit = self.commit_pending and self.pending == 0
        commit_pending_next = finish or (self.commit_pending and not view_commit)
        priority_next = (needs_empty_next and (ready_next or offered)) or commit_pending_next
        priority_banks = 0
        if priority_next:
            for bank in range(BANKS):
                if pending_next >> bank & 0x101:
                    priority_banks |= 1 << bank
        view_start_next = transfer and self.position == HEADER2 and not packet_end and self.used

        # sequencer
        walk_valid = self.walking and self.countdown == 0 and not self.count_odd
        start = (not self.walking and self.slot_full[self.walk_slot]
                 and self.view_ready[self.walk_slot] and not self.drain_pending)
        release_slot = (advance and self.stage_valid[2] and self.stage_phase[2] == 1
                        and self.stage_column[2] == LAST_COLUMN)
        released_slot = self.stage_slot[2]
        walk_entry = (walk_valid, self.walk_column, self.walk_slot)
        tag = (self.stage_valid[TAG_STAGES], self.stage_phase[TAG_STAGES],
               self.stage_column[TAG_STAGES], self.stage_last[TAG_STAGES])

        # column geometry
        origin_finish = self.origin_active and self.origin_bit == 0
        column_valid, column_index, column_slot = self.column_stages[COLUMN_STAGES]

        # lanes
        keep = [None] * TIMING_LANES
        if self.row_valid:
            view, row_column, row_slot = self.row_column
            positions = self.view_positions[view]
            for lane in range(TIMING_LANES):
                z_slice = lane + TIMING_LANES * self.row_phase
                position = positions[row_column * model.Z_SLICES + z_slice]
                if position is not None:
                    address = row_slot * 128 + (position.row // BANKS) * 64 + position.column
                    keep[lane] = (position.row % BANKS, address)

        # accumulator
        view_end = advance and self.sum_valid and self.sum_tag[0] == LAST_COLUMN
        move_upper = self.upper_valid
        move_captured = self.captured_valid and not self.upper_valid
        drain_read = (self.draining and not self.read_pending
                      and (not self.captured_valid or move_captured))

        # records
        self.ready_trace.append(self.ready)
        if transfer and self.first_taken is None:
            self.first_taken = self.edge
        if transfer and (self.beat == 0 or self.beats[self.beat - 1].last):
            self.packet_starts.append(self.edge)
        if self.output_valid:
            self.voxel_beats += 1
            self.last_voxel = self.edge
        self.record_pause(advance, written != 0)
        if stall:
            blocked = any(waiting and not served and self.bank_priority >> request[0] & 1
                          for waiting, served, request in zip(active, serve, requests))
            if blocked:
                self.loader_stalls += 1
            else:
                self.conflict_stalls += 1
        if offered and not self.ready:
            self.held_edges += 1
        if advance and walk_valid:
            self.column_edges.append(self.edge)

        # stream source
        if transfer:
            self.beat += 1
            if self.beat < len(self.beats):
                self.offer_edge = self.edge + 1 + self.beats[self.beat].idle

        # crossbar and lanes
        self.served = [(done or now) and stall for done, now in zip(self.served, serve)]
        if advance:
            self.requests = keep
            if column_valid:
                self.row_valid = True
                self.row_phase = 0
                self.row_column = (self.slot_view[column_slot], column_index, column_slot)
            elif self.row_valid:
                self.row_valid = self.row_phase != 1
                self.row_phase = (self.row_phase + 1) & 3

        # loader
        if not self.commit_pending:
            self.commit_last = self.last
        if finish:
            self.tile_open = not self.last if self.first else self.tile_open and not self.last
        if transfer:
            self.load_beat(beat, last_beat, window_bad)
        self.commit_pending = commit_pending_next
        self.ready = ready_next
        self.bank_priority = priority_banks
        self.pending = pending_next

        # sequencer
        slot_last = list(self.slot_last)
        if advance and walk_valid and self.walk_column == LAST_COLUMN and slot_last[self.walk_slot]:
            self.drain_pending = True
        elif self.tile_done:
            self.drain_pending = False
        if advance:
            self.step_walk(walk_valid, start, column_valid, column_index, column_slot, slot_last)
        if view_commit:
            self.slot_full[self.load_slot] = True
            self.slot_last[self.load_slot] = self.commit_last
            self.slot_view[self.load_slot] = self.views_committed
            self.views_committed += 1
        if release_slot:
            self.slot_full[released_slot] = False

        # column geometry
        view_slot = self.load_slot
        self.view_ready = [(ready or (origin_finish and self.target_slot == slot))
                           and not (self.view_start and view_slot == slot)
                           for slot, ready in enumerate(self.view_ready)]
        if self.view_start:
            self.target_slot = view_slot
        if self.view_start:
            self.origin_active = False
        elif self.sincos_done:
            self.origin_active = True
        elif origin_finish:
            self.origin_active = False
        if self.sincos_done:
            self.origin_bit = ORIGIN_TOP_BIT
        elif self.origin_active:
            self.origin_bit = (self.origin_bit - 1) & 0xF
        self.sincos_done = (self.sincos_active and self.sincos_count == SINCOS_LAST_COUNT
                            and not self.view_start)
        if self.view_start:
            self.sincos_active = True
            self.sincos_count = 0
        elif self.sincos_active:
            self.sincos_active = self.sincos_count != SINCOS_LAST_COUNT
            self.sincos_count = (self.sincos_count + 1) & 0x1F
        if view_commit:
            self.load_slot ^= 1
        self.view_start = view_start_next
        if advance:
            self.column_stages = [None, walk_entry] + self.column_stages[1:COLUMN_STAGES]

        # accumulator
        self.step_accumulator(advance, tag, view_end, move_upper, move_captured, drain_read)
        self.edge += 1

    def takes_at_once(self):
        if not self.ready:
            return False
        if self.position == HEADER0:
            return not self.slot_full[self.load_slot] and not self.commit_pending
        window_half = (self.position == SAMPLES and self.used and not self.half
                       and self.window + 64 < self.count
                       and self.window <= self.column <= self.window + 64)
        return not window_half or self.pending == 0

    def load_beat(self, beat, last_beat, window_bad):
        data = beat.data
        position = self.position
        if position == HEADER0:
            columns = data >> 48 & 0xFFFF
            count_ok = 0 < columns <= model.MAX_PACKET_COLUMNS
            self.count = columns & 0x1FF
            self.first = bool(data >> 64 & 1)
            self.last = bool(data >> 65 & 1)
            self.used = count_ok and (self.first or self.tile_open)
            next_position = HEADER1 if count_ok else DISCARD
        elif position in (HEADER1, HEADER2):
            if (position == HEADER1) != bool(self.slice_index & 8):
                self.window = data >> (16 * (self.slice_index & 7)) & 0xFFFF
            if position == HEADER2:
                self.column = 0
                self.half = False
            next_position = HEADER2 if position == HEADER1 else SAMPLES
        elif position == SAMPLES:
            next_position = DISCARD if last_beat or window_bad else SAMPLES
            self.column = (self.column + int(self.half)) & 0x1FF
            self.half = not self.half
        else:
            next_position = DISCARD
        self.position = HEADER0 if beat.last else next_position

    def step_walk(self, walk_valid, start, column_valid, column_index, column_slot, slot_last):
        self.count_odd = not self.count_odd
        if walk_valid:
            if self.walk_column == LAST_COLUMN:
                self.walking = False
                self.walk_slot ^= 1
            self.walk_column = (self.walk_column + 1) & 0x1FF
            self.countdown = 1
        else:
            if self.countdown:
                self.countdown -= 1
            if start:
                self.walking = True

        # column tags beside the lanes
        for stage in range(TAG_STAGES, 1, -1):
            self.stage_valid[stage] = self.stage_valid[stage - 1]
            self.stage_phase[stage] = self.stage_phase[stage - 1]
            self.stage_column[stage] = self.stage_column[stage - 1]
            self.stage_last[stage] = self.stage_last[stage - 1]
        self.stage_slot[2] = self.stage_slot[1]
        if column_valid:
            self.stage_valid[1] = True
            self.stage_phase[1] = 0
            self.stage_column[1] = column_index
            self.stage_last[1] = slot_last[column_slot]
            self.stage_slot[1] = column_slot
        else:
            self.stage_valid[1] = self.stage_valid[1] and self.stage_phase[1] != 1
            self.stage_phase[1] = (self.stage_phase[1] + 1) & 3

    def step_accumulator(self, advance, tag, view_end, move_upper, move_captured, drain_read):
        sum_last = self.sum_tag[1]
        if advance and self.gathered_valid:
            self.sum_edges.append((self.edge, self.gathered_tag[0]))
        if advance:
            self.sum_valid = self.gathered_valid
            self.sum_tag = self.gathered_tag
            input_phase, input_column, input_last = self.input_tag
            if self.input_valid and input_phase == 1:
                self.gathered_tag = (input_column, input_last)
            self.gathered_valid = self.input_valid and input_phase == 1
            self.input_valid = tag[0]
            self.input_tag = tag[1:]

        drain_column = self.drain_column
        read_pending = self.read_pending
        read_pending_last = self.read_pending_last
        captured_last = self.captured_last
        upper_last = self.upper_last
        self.tile_done = self.output_valid and self.output_last
        if self.drain_start:
            self.draining = True
            self.drain_column = 0
        elif drain_read:
            self.draining = drain_column != LAST_COLUMN
            self.drain_column = (drain_column + 1) & 0x1FF
        self.read_pending = drain_read
        self.read_pending_last = drain_read and drain_column == LAST_COLUMN
        if read_pending:
            self.captured_valid = True
            self.captured_last = read_pending_last
        elif move_captured:
            self.captured_valid = False
        if move_captured:
            self.upper_valid = True
            self.upper_last = captured_last
        elif move_upper:
            self.upper_valid = False
        if move_upper:
            self.output_last = upper_last
        elif move_captured:
            self.output_last = False
        self.output_valid = move_captured or move_upper
        self.drain_start = view_end and sum_last

    # Lanes idle after the last column of a view, counted at the request
    # stage, and the first two edges of that gap in which the loader writes.
    def record_pause(self, advance, loader_writes):
        if self.pause is not None:
            if self.stage_valid[2]:
                self.pauses.append(self.pause)
                self.pause = None
            else:
                if self.pause.length < 2:
                    self.pause.early_writes += loader_writes
                self.pause.length += 1
        if advance and self.stage_valid[2] and self.stage_phase[2] == 1 \
                and self.stage_column[2] == LAST_COLUMN:
            self.pause = Pause(self.paused_views, 0, 0)
            self.paused_views += 1

    def run(self, voxel_beats):
        limit = 64 * (len(self.beats) + voxel_beats) + 100000
        while self.beat < len(self.beats) or self.voxel_beats < voxel_beats:
            self.step()
            if self.edge > limit:
                raise RuntimeError(f"no end after {limit} edges: beat {self.beat}, "
                                   f"voxel beats {self.voxel_beats}")
        if self.pause is not None:
            self.pauses.append(self.pause)
        assert self.voxel_beats == voxel_beats
        first, last = self.first_taken, self.last_voxel
        trace = self.ready_trace
        assert trace[first]
        changes = [edge - first for edge in range(first + 1, last + 1)
                   if trace[edge] != trace[edge - 1]]
        return Timing(last - first + 1, changes, self.pauses)


# Edges from the first beat taken of the last packet to the edge at which the
# accumulator registers the sum of one column of that view for its write.
def sum_lead(beats, slice_index, view_positions, column):
    timing = SliceTiming(beats, slice_index, view_positions)
    views = len(view_positions)
    while True:
        timing.step()
        registered = [edge for edge, sum_column in timing.sum_edges if sum_column == column]
        if len(registered) == views:
            return registered[-1] - timing.packet_starts[-1]
        if timing.edge > 4096 * (views + 1) + 16 * len(beats):
            raise RuntimeError(f"column {column} not registered in view {views}")


# A source that the slice never holds. Each beat goes at the first edge at
# which the slice takes it at once under either parity of the walk, a header
# only once its slot is free, and the first half of a window column only once
# the loader has written every word of the column before it, so the loader never
# takes a bank from the lanes. Returns the idle cycles before each beat.
def paced_idle(beats, slice_index, view_positions, least_idle):
    timings = [SliceTiming(beats, slice_index, view_positions, odd_start=odd)
               for odd in (False, True)]
    idle = []
    taken_edge = -1
    while timings[0].beat < len(beats):
        edge = timings[0].edge
        beat = timings[0].beat
        clear = edge > taken_edge + least_idle[beat] and all(
            timing.takes_at_once() for timing in timings)
        for timing in timings:
            timing.offer_edge = edge if clear else edge + 1
            timing.step()
        assert all((timing.beat > beat) == clear for timing in timings), (beat, edge)
        if clear:
            idle.append(edge - taken_edge - 1)
            taken_edge = edge
        if edge > 64 * len(beats) + 100000:
            raise RuntimeError(f"beat {beat} not taken by edge {edge}")
    return idle


def port_timing(case, slice_model):
    positions = [result.positions for _, result in slice_model.view_results]
    timing = SliceTiming(case.beats, case.geometry.slice_index, positions)
    return timing.run(len(slice_model.voxel_beats))


def load_case(name):
    # the case generator imports this module, so it is imported only here
    import gen_cases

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
    parser.add_argument("--timing", action="store_true")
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

    if arguments.timing:
        timing = port_timing(case, slice_model)
        changes = timing.ready_changes
        held = sum(end - start for start, end in zip(changes[::2], changes[1::2]))
        print(f"register-level timing at 4 lanes: {timing.cycles} cycles from the first "
              f"projection beat to the last voxel beat, s_proj_tready low in {held} of them")


if __name__ == "__main__":
    main()
