import argparse
import heapq
import random
import re
import sys
from collections import deque
from dataclasses import dataclass, field, replace
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "mtb_pkg.sv"
LEAVES = 256
LEVELS = 8
NODES = LEAVES - 1


def package_parameters(path=PACKAGE):
    text = path.read_text()
    found = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    needed = ("ROUNDS", "ROUND_SLOTS", "STATE_SLOTS", "THREADS_PER_UNIT", "POWER_CHAIN_CYCLES", "LANE_STATE_DELAY")
    missing = [name for name in needed if name not in found]
    if missing:
        raise SystemExit(f"slot model: {path} lacks {', '.join(missing)}")
    return found


@dataclass
class Settings:
    subtrees: int = 8
    extra_subtrees: int = 2
    contexts: int = 2
    priority: str = "older-first"
    power_units: int = 3
    extra_lag: int = 0
    node_latency: int = 4
    leaf_buffer: int = 3
    leaf_stall_rate: float = 0.0
    leaf_stall_cycles: int = 0
    node_stall_start: int = -1
    node_stall_cycles: int = 0
    seed: int = 1
    beats: list = None
    name: str = "base"


@dataclass
class Item:
    subtree: object
    level: int
    index: int


@dataclass
class Subtree:
    number: int
    leaf_count: int = 0
    pairs: int = 0
    status: str = "leaves"
    in_flight: int = 0
    finished: dict = field(default_factory=dict)
    admitted: dict = field(default_factory=dict)
    ready: list = field(default_factory=list)
    root_cycle: int = None
    half_free_cycle: int = None

    @property
    def half(self):
        return self.number % 2

    @property
    def aborted(self):
        return self.status in ("early", "missing")


class SlotModel:
    def __init__(self, settings, parameters=None):
        self.settings = settings
        self.parameters = parameters or package_parameters()
        self.slot_cycles = self.parameters["POWER_CHAIN_CYCLES"] // (self.parameters["THREADS_PER_UNIT"] * settings.power_units)
        self.channels = self.parameters["ROUND_SLOTS"]
        self.rounds = self.parameters["ROUNDS"]
        self.state_slots = self.parameters["STATE_SLOTS"]
        self.digest_offset = self.parameters["LANE_STATE_DELAY"] + 3

        # the loader reads both children before it presents load_valid at V+1
        self.read_window = self.parameters["LANE_STATE_DELAY"] + 1
        self.random = random.Random(settings.seed)

        # a digest is written one cycle after the mix layer presents it
        self.finish_offset = self.digest_offset + 1 + settings.extra_lag * self.slot_cycles

        if settings.beats is None:
            total = settings.subtrees + settings.extra_subtrees
            self.beats = deque(index % LEAVES == LEAVES - 1 for index in range(total * LEAVES))
        else:
            self.beats = deque(settings.beats)
        self.leaf_buffer = deque()
        self.stall_until = -1
        self.dropping = False

        self.channel = [None] * self.channels
        self.subtrees = []
        self.pending_finish = []
        self.node_queue = deque()
        self.occupied = 0
        self.level_buffer = {}
        self.hazards = []

        self.lane_idle = []
        self.failures = []
        self.admissions = []
        self.accepted = []
        self.max_occupied = 0
        self.max_node_queue = 0
        self.thread_starts = {}
        self.thread_faults = 0

    # subtree bookkeeping
    def live_subtrees(self):
        return [subtree for subtree in self.subtrees if subtree.half_free_cycle is None]

    def half_free(self, number, cycle):
        if number < 0:
            return True
        subtree = self.subtrees[number]
        return subtree.half_free_cycle is not None and subtree.half_free_cycle <= cycle

    def leaf_permission(self, slot, cycle=None):
        cycle = slot * self.slot_cycles if cycle is None else cycle
        if self.subtrees and self.subtrees[-1].status == "leaves":
            return self.subtrees[-1]
        number = len(self.subtrees)
        if self.settings.contexts == 1:
            permitted = self.half_free(number - 1, cycle)
        else:
            permitted = self.half_free(number - 2, cycle)
        return "new" if permitted else None

    def leaf_target(self, slot):
        target = self.leaf_permission(slot)
        if target != "new":
            return target
        if not self.leaf_buffer:
            return None
        subtree = Subtree(len(self.subtrees))
        self.subtrees.append(subtree)
        return subtree

    def abort(self, subtree, status, cycle):
        subtree.status = status
        subtree.ready.clear()
        if subtree.in_flight == 0:
            subtree.half_free_cycle = cycle

    # walker: drops and unpaired tlast beats
    def walker_housekeeping(self, slot):
        cycle = slot * self.slot_cycles
        while True:
            if self.dropping:
                while self.leaf_buffer and self.dropping:
                    self.dropping = not self.leaf_buffer.popleft()
                if self.dropping:
                    return
            target = self.leaf_target(slot)
            if target is None or not self.leaf_buffer:
                return
            if target.leaf_count % 2 == 0 and self.leaf_buffer[0]:
                self.leaf_buffer.popleft()
                target.leaf_count += 1
                self.abort(target, "early", cycle)
                continue
            return

    def take_pair(self, subtree, slot):
        cycle = slot * self.slot_cycles
        self.leaf_buffer.popleft()
        last = self.leaf_buffer.popleft()
        subtree.leaf_count += 2
        subtree.pairs += 1
        count = subtree.leaf_count - 1
        if last:
            if count == LEAVES - 1:
                subtree.status = "received"
            else:
                self.abort(subtree, "early", cycle)
        elif count == LEAVES - 1:
            self.abort(subtree, "missing", cycle)
            self.dropping = True

    # admission
    def candidates(self, slot):
        cycle = slot * self.slot_cycles
        target = self.leaf_target(slot)
        pair_ready = target is not None and len(self.leaf_buffer) >= 2 and not (
            target.leaf_count % 2 == 0 and self.leaf_buffer[0])
        lists = []
        for subtree in self.live_subtrees():
            items = [(level, index) for ready_cycle, level, index in subtree.ready if ready_cycle <= cycle]
            if subtree is target and pair_ready:
                items.append((1, subtree.pairs))
            lists.append((subtree, sorted(items)))
        return lists, target, pair_ready

    def choose(self, slot):
        lists, target, pair_ready = self.candidates(slot)
        priority = self.settings.priority
        if priority == "leaves-first" and pair_ready:
            return Item(target, 1, target.pairs), target
        if priority == "newer-first":
            lists = lists[::-1]
        for subtree, items in lists:
            if items:
                level, index = items[0]
                return Item(subtree, level, index), target
        return None, target

    def admit(self, item, slot, channel):
        cycle = slot * self.slot_cycles
        subtree = item.subtree
        subtree.in_flight += 1
        subtree.admitted[(item.level, item.index)] = slot
        if item.level == 1:
            self.take_pair(subtree, slot)
        else:
            subtree.ready = [entry for entry in subtree.ready if entry[1:] != (item.level, item.index)]
            self.check_children(subtree, item, cycle)
        self.occupied += 1
        self.max_occupied = max(self.max_occupied, self.occupied)
        self.channel[channel] = (item, slot)
        self.admissions.append((slot, subtree.number, item.level, item.index))
        self.power_start(slot)

    def power_start(self, slot):
        threads = self.parameters["THREADS_PER_UNIT"] * self.settings.power_units
        thread = slot % threads
        cycle = slot * self.slot_cycles
        previous = self.thread_starts.get(thread)
        if previous is not None and cycle - previous < self.parameters["POWER_CHAIN_CYCLES"]:
            self.thread_faults += 1
        self.thread_starts[thread] = cycle

    # level buffers
    def buffer_location(self, subtree, level, index):
        pair = 0 if level % 2 == 1 else 1
        return pair, subtree.half * 128 + index

    def check_children(self, subtree, item, cycle):
        for child in (2 * item.index, 2 * item.index + 1):
            location = self.buffer_location(subtree, item.level - 1, child)
            held = self.level_buffer.get(location)
            if held != (subtree.number, item.level - 1, child):
                self.hazards.append(f"cycle {cycle}: node {item.level}/{item.index} of subtree {subtree.number} "
                                    f"reads {held} at {location}")

    def write_level_buffer(self, subtree, level, index, cycle):
        location = self.buffer_location(subtree, level, index)
        held = self.level_buffer.get(location)
        if held is not None:
            owner = self.subtrees[held[0]]
            parent = (held[1] + 1, held[2] // 2)
            read_slot = owner.admitted.get(parent)
            if read_slot is None:
                unread = held[1] < LEVELS and not owner.aborted
            else:
                unread = cycle <= read_slot * self.slot_cycles + self.read_window
            if unread:
                self.hazards.append(f"cycle {cycle}: node {level}/{index} of subtree {subtree.number} "
                                    f"overwrites unread {held} at {location}")
        self.level_buffer[location] = (subtree.number, level, index)

    # finishing
    def finish(self, item, slot):
        cycle = slot * self.slot_cycles
        subtree = item.subtree
        finished_cycle = cycle + self.finish_offset
        heapq.heappush(self.pending_finish, (finished_cycle, subtree.number, item.level, item.index))
        self.node_queue.append((cycle + self.digest_offset + self.settings.node_latency, subtree.number,
                                item.level, item.index))
        self.max_node_queue = max(self.max_node_queue, len(self.node_queue))

    def apply_finishes(self, cycle):
        while self.pending_finish and self.pending_finish[0][0] <= cycle:
            finished_cycle, number, level, index = heapq.heappop(self.pending_finish)
            subtree = self.subtrees[number]
            subtree.in_flight -= 1
            subtree.finished[(level, index)] = finished_cycle
            self.write_level_buffer(subtree, level, index, finished_cycle)
            if level == LEVELS:
                subtree.root_cycle = finished_cycle
                subtree.half_free_cycle = finished_cycle
            elif subtree.aborted:
                if subtree.in_flight == 0:
                    subtree.half_free_cycle = finished_cycle
            else:
                sibling = (level, index ^ 1)
                if sibling in subtree.finished:
                    subtree.ready.append((finished_cycle, level + 1, index // 2))

    # ports
    def leaf_cycle(self, cycle):
        if self.settings.leaf_stall_rate:
            if cycle < self.stall_until:
                return
            if self.random.random() < self.settings.leaf_stall_rate:
                self.stall_until = cycle + self.random.randint(1, self.settings.leaf_stall_cycles)
                return
        # tready is low while no subtree can take leaves, but beats of the next subtree can
        # enter the buffer behind the last beats of the current one
        ready = self.dropping or self.leaf_permission(None, cycle) is not None
        if ready and self.beats and len(self.leaf_buffer) < self.settings.leaf_buffer:
            self.leaf_buffer.append(self.beats.popleft())
        if self.dropping and self.leaf_buffer:
            self.dropping = not self.leaf_buffer.popleft()

    def node_cycle(self, cycle):
        start = self.settings.node_stall_start
        if start <= cycle < start + self.settings.node_stall_cycles:
            return
        if self.node_queue and self.node_queue[0][0] <= cycle:
            _, number, level, index = self.node_queue.popleft()
            self.accepted.append((cycle, number, level, index))
            self.occupied -= 1

    # main loop
    def busy(self):
        return (self.beats or self.leaf_buffer or self.node_queue or self.pending_finish
                or any(entry is not None for entry in self.channel))

    def run(self, slot_limit=200_000):
        slot = 0
        while slot < slot_limit and (slot == 0 or self.busy()):
            self.step(slot)
            slot += 1
        self.slots = slot
        return self

    def step(self, slot):
        cycle = slot * self.slot_cycles
        channel = slot % self.channels
        self.apply_finishes(cycle)

        entry = self.channel[channel]
        self.lane_idle.append(entry is None)
        if entry is not None:
            item, admitted = entry
            if slot == admitted + self.rounds * self.channels:
                self.finish(item, slot)
                self.channel[channel] = None
            else:
                self.power_start(slot)

        if self.channel[channel] is None:
            self.walker_housekeeping(slot)
            item, target = self.choose(slot)
            if item is not None and self.occupied >= self.state_slots:
                self.failures.append((slot, "state slots"))
            elif item is not None:
                self.admit(item, slot, channel)
            elif self.beats or self.leaf_buffer:
                waiting = self.leaf_permission(slot) is not None and len(self.leaf_buffer) < 2
                self.failures.append((slot, "leaf wait" if waiting else "no ready item"))
            else:
                self.failures.append((slot, "after the last leaf"))

        for offset in range(self.slot_cycles):
            self.leaf_cycle(cycle + offset)
            self.node_cycle(cycle + offset)


@dataclass
class Report:
    settings: Settings
    model: SlotModel
    roots: list
    intervals: list
    mean_interval: float
    window: tuple
    idle_in_window: int
    failures_in_window: dict
    idle_total: int
    overtaking: list
    errors: list

    @property
    def compression_cycles(self):
        return self.mean_interval / NODES if self.mean_interval else None


def analyse(model, measured=None):
    settings = model.settings
    measured = measured or settings.subtrees
    errors = list(model.hazards)
    if model.thread_faults:
        errors.append(f"{model.thread_faults} power-thread restarts within one chain")
    if model.busy():
        errors.append("the run did not drain (slot limit reached)")

    # node accounting
    by_subtree = {}
    for cycle, number, level, index in model.accepted:
        by_subtree.setdefault(number, []).append((cycle, level, index))
    for subtree in model.subtrees:
        got = by_subtree.get(subtree.number, [])
        keys = [(level, index) for _, level, index in got]
        if len(keys) != len(set(keys)):
            errors.append(f"subtree {subtree.number}: a node left twice")
        if set(keys) != set(subtree.admitted):
            errors.append(f"subtree {subtree.number}: {len(subtree.admitted)} admitted, {len(keys)} sent")
        finish_order = sorted(subtree.finished, key=lambda key: (subtree.finished[key], key))
        if keys != finish_order:
            errors.append(f"subtree {subtree.number}: nodes left out of finish order")
        if subtree.status == "received" and len(keys) != NODES:
            errors.append(f"subtree {subtree.number}: {len(keys)} nodes sent, not {NODES}")
        if subtree.aborted and (LEVELS, 0) in subtree.admitted:
            errors.append(f"subtree {subtree.number}: aborted but its root was admitted")

    # roots on the node port
    roots = [cycle for cycle, number, level, index in model.accepted if level == LEVELS]
    measured_roots = roots[:measured]
    intervals = [b - a for a, b in zip(measured_roots, measured_roots[1:])]
    after_second = intervals[1:]
    mean_interval = sum(after_second) / len(after_second) if after_second else None

    # steady-state window: second root to the last measured root, or to the last leaf pair
    slot_cycles = model.slot_cycles
    start = measured_roots[1] // slot_cycles if len(measured_roots) > 1 else None
    last_pair = max((slot for slot, number, level, index in model.admissions if level == 1), default=None)
    end = None
    if start is not None:
        end = measured_roots[-1] // slot_cycles
        if settings.extra_subtrees == 0 and last_pair is not None:
            end = min(end, last_pair)
    idle_in_window = 0
    failures_in_window = {}
    if start is not None and end is not None:
        idle_in_window = sum(model.lane_idle[start:end + 1])
        for slot, cause in model.failures:
            if start - model.channels <= slot <= end - model.channels:
                failures_in_window[cause] = failures_in_window.get(cause, 0) + 1

    # nodes of subtree n+1 sent before the root of subtree n
    overtaking = []
    for subtree in model.subtrees[:-1]:
        root = [cycle for cycle, number, level, index in model.accepted if number == subtree.number and level == LEVELS]
        if not root:
            continue
        count = sum(1 for cycle, number, level, index in model.accepted
                    if number == subtree.number + 1 and cycle < root[0])
        overtaking.append((subtree.number, count))

    return Report(settings, model, roots, intervals, mean_interval, (start, end), idle_in_window,
                  failures_in_window, sum(model.lane_idle), overtaking, errors)


def describe(report):
    model = report.model
    settings = report.settings
    slot_cycles = model.slot_cycles
    if settings.beats is None:
        stream = f"{settings.subtrees} measured subtrees, {settings.extra_subtrees} more streamed"
    else:
        stream = f"{len(settings.beats)} beats with framing errors"
    lines = [f"run {settings.name}: {stream}, {settings.contexts} subtree contexts, priority {settings.priority}, "
             f"{slot_cycles}-cycle slots, {model.channels} channels, {model.state_slots} state slots"]
    if settings.leaf_stall_rate:
        lines.append(f"  leaf stalls: rate {settings.leaf_stall_rate} per cycle, 1 to {settings.leaf_stall_cycles} cycles")
    if settings.node_stall_cycles:
        lines.append(f"  node port stalled for {settings.node_stall_cycles} cycles from cycle {settings.node_stall_start}")
    if settings.extra_lag:
        lines.append(f"  children usable {settings.extra_lag} slots later than the digest write allows")
    lines.append(f"  roots sent at cycles {', '.join(str(cycle) for cycle in report.roots)}")
    lines.append(f"  root intervals {', '.join(str(interval) for interval in report.intervals)}")
    if report.mean_interval is not None and settings.beats is None:
        count = len(report.intervals) - 1
        lines.append(f"  mean root interval after the second root ({count} intervals): {report.mean_interval:.1f} cycles, "
                     f"{report.compression_cycles:.2f} cycles per compression")
    start, end = report.window
    if start is not None and settings.beats is None:
        lines.append(f"  steady-state window slots {start}..{end}: {report.idle_in_window} idle lane slots")
    causes = {}
    for slot, cause in model.failures:
        causes[cause] = causes.get(cause, 0) + 1
    lines.append(f"  idle lane slots over the whole run {report.idle_total} of {model.slots}; "
                 f"empty admissions by cause {causes or 'none'}")
    if report.overtaking:
        lines.append("  nodes of subtree n+1 sent before the root of subtree n: "
                     + ", ".join(f"n={number}: {count}" for number, count in report.overtaking))
    lines.append(f"  state slots in use at most {model.max_occupied}, nodes waiting for the port at most "
                 f"{model.max_node_queue}")
    aborted = [subtree for subtree in model.subtrees if subtree.aborted]
    for subtree in aborted:
        levels = {}
        for level, index in subtree.admitted:
            levels[level] = levels.get(level, 0) + 1
        lines.append(f"  subtree {subtree.number} aborted ({subtree.status}) after {subtree.leaf_count} beats: "
                     f"nodes sent by level {dict(sorted(levels.items()))}")
    for error in report.errors:
        lines.append(f"  ERROR {error}")
    return "\n".join(lines)


def subtree_beats(count, last_at=None):
    last_at = count - 1 if last_at is None else last_at
    return [index == last_at for index in range(count)]


FRAMING_SUBTREES = (
    ("complete", 256),
    ("early", 101),
    ("complete", 256),
    ("missing", 256),
    ("early", 1),
    ("early", 202),
    ("complete", 256),
    ("complete", 256),
    ("complete", 256),
)
MISSING_DROPPED = 10


def framing_beats():
    beats = []
    for status, count in FRAMING_SUBTREES:
        if status == "missing":
            beats += subtree_beats(count, last_at=-1)
            beats += subtree_beats(MISSING_DROPPED)
        else:
            beats += subtree_beats(count)
    return beats


def standard_runs(seed=1):
    base = Settings(name="base")
    return [
        base,
        replace(base, name="six subtrees, stream ends", subtrees=6, extra_subtrees=0),
        replace(base, name="random leaf stalls", leaf_stall_rate=0.02, leaf_stall_cycles=40, seed=seed),
        replace(base, name="node port stall", node_stall_start=120_000, node_stall_cycles=5_000),
        replace(base, name="framing errors", subtrees=5, extra_subtrees=0, beats=framing_beats()),
    ]


def judge(report):
    settings = report.settings
    problems = list(report.errors)
    if settings.beats is not None:
        return problems
    if report.mean_interval is None:
        problems.append("fewer than three roots")
    stalled = settings.leaf_stall_rate or settings.node_stall_cycles
    if not stalled and report.idle_in_window:
        problems.append(f"{report.idle_in_window} idle lane slots in steady state")
    unexplained = report.failures_in_window.get("no ready item", 0)
    if unexplained:
        problems.append(f"{unexplained} admissions found no ready item in steady state")
    return problems


def main(arguments=None):
    parser = argparse.ArgumentParser(description="slot-level model of the Seosan-MTB scheduler")
    parser.add_argument("--subtrees", type=int)
    parser.add_argument("--extra-subtrees", type=int)
    parser.add_argument("--contexts", type=int, choices=(1, 2))
    parser.add_argument("--priority", choices=("older-first", "leaves-first", "newer-first"))
    parser.add_argument("--power-units", type=int, choices=(2, 3))
    parser.add_argument("--extra-lag", type=int)
    parser.add_argument("--node-latency", type=int)
    parser.add_argument("--leaf-stall", type=float, metavar="RATE")
    parser.add_argument("--leaf-stall-cycles", type=int, default=40)
    parser.add_argument("--node-stall", type=int, metavar="CYCLES")
    parser.add_argument("--node-stall-start", type=int, default=120_000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)

    overrides = {}
    for name in ("subtrees", "extra_subtrees", "contexts", "priority", "power_units", "extra_lag", "node_latency"):
        value = getattr(options, name)
        if value is not None:
            overrides[name] = value
    if options.leaf_stall is not None:
        overrides.update(leaf_stall_rate=options.leaf_stall, leaf_stall_cycles=options.leaf_stall_cycles)
    if options.node_stall is not None:
        overrides.update(node_stall_cycles=options.node_stall, node_stall_start=options.node_stall_start)

    if overrides:
        runs = [replace(Settings(name="custom", seed=options.seed), **overrides)]
    else:
        runs = standard_runs(options.seed)

    failed = False
    for settings in runs:
        report = analyse(SlotModel(settings).run())
        print(describe(report))
        problems = judge(report)
        for problem in problems:
            print(f"  FAIL {problem}")
        failed |= bool(problems)
        print()
    print("slot model: FAIL" if failed else "slot model: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
