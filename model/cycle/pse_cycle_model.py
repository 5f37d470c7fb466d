#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import random
import statistics
import time

TILES = 4
RING_WORDS = 64
WORD_BYTES = 32
BEAT_BYTES = 16
INGRESS_BYTES = 32
MAX_SEGMENT_BYTES = 2048
FETCH_QUEUE_DEPTH = 4
TARGET_FRACTION = 0.95
WINDOW_MARGIN = 64

REQUEST = 0
RESPONSE = 1

FREE = 0
HELD = 1
ISSUED = 2

# delays in clk cycles from the dispatcher cycle that decides, before stations
FETCH_TO_LOOKUP = 8
BEAT_TO_LOOKUP = 5
CREDIT_RETURN = 2
SAVE_TO_DONE = 9
FETCH_CREDIT_RETURN = 3

NEVER = 1 << 60
STALL_PATIENCE = 200000

# bus cycle outcome
BUS_DATA = 0
BUS_NO_LANE = 1
BUS_NO_CREDIT = 2
BUS_NO_BEAT = 3
BUS_OUTCOMES = ("data", "no lane", "no credit", "no beat")

# lane cycle outcome
LANE_SCAN = 0
LANE_EMPTY = 1
LANE_FETCH_HELD = 2
LANE_START_FLIGHT = 3
LANE_NO_WORD = 4
LANE_OUTCOMES = ("scan", "empty", "fetch held", "start in flight", "word missing")


def station(lane, lanes_per_tile):
    tile = lane // lanes_per_tile
    return 1 if tile in (0, TILES - 1) else 0


class Segment:
    __slots__ = ("flow", "direction", "length", "beats", "word_ready", "start_ready", "position",
                 "sent", "lane", "slot", "state", "blockers", "handshake", "chosen", "fetched")

    def __init__(self, flow, direction, length):
        self.flow = flow
        self.direction = direction
        self.length = length
        ingress_beats = max(1, -(-length // INGRESS_BYTES))
        last_bytes = length - INGRESS_BYTES * (ingress_beats - 1)
        self.beats = 2 * (ingress_beats - 1) + (1 if last_bytes <= BEAT_BYTES else 2)
        self.beats = max(2, self.beats)
        self.word_ready = [NEVER] * ((self.beats + 1) // 2)
        self.start_ready = NEVER
        self.position = 0
        self.sent = 0
        self.lane = -1
        self.slot = -1
        self.state = FREE
        self.blockers = ()
        self.handshake = -1
        self.chosen = -1
        self.fetched = -1


def ingress_beats(segments):
    # (segment, bus beat count after this ingress beat, bytes, start)
    for segment in segments:
        count = max(1, -(-segment.length // INGRESS_BYTES))
        for k in range(count):
            taken = min(INGRESS_BYTES, segment.length - INGRESS_BYTES * k)
            end = segment.beats if k == count - 1 else 2 * (k + 1)
            yield segment, end, taken, k == 0


def workload(kind, count, seed, flows=256, exclusion=32, length=1460):
    rng = random.Random(seed)
    segments = []
    recent = collections.deque()
    pairs = [(flow, direction) for flow in range(flows) for direction in (REQUEST, RESPONSE)]
    for _ in range(count):
        if kind == "burst":
            flow, direction = 0, REQUEST
            size = length
        else:
            size = rng.randint(512, MAX_SEGMENT_BYTES)
            if kind == "workload":
                while True:
                    flow, direction = rng.choice(pairs)
                    if (flow, direction) not in recent:
                        break
                recent.append((flow, direction))
                if len(recent) > exclusion:
                    recent.popleft()
            else:
                flow, direction = rng.choice(pairs)
        segments.append(Segment(flow, direction, size))
    return segments


class Model:
    def __init__(self, segments, min_free, choice_bubble=0, switch_gap=0, lanes_per_tile=4):
        self.lanes = TILES * lanes_per_tile
        self.segments = segments
        self.min_free = min_free
        self.choice_bubble = choice_bubble
        self.switch_gap = switch_gap

        self.free = [RING_WORDS] * self.lanes
        self.next_ctx = [0] * self.lanes
        self.slot_state = [FREE] * (2 * self.lanes)
        self.fetch_credits = FETCH_QUEUE_DEPTH
        self.held = []
        self.active = collections.defaultdict(list)
        self.contexts = [collections.deque() for _ in range(self.lanes)]
        self.lane_resume = [0] * self.lanes

        self.credit_arrival = collections.defaultdict(list)
        self.done_arrival = collections.defaultdict(list)
        self.fetch_credit_arrival = collections.defaultdict(int)

        self.credit_delay = [CREDIT_RETURN + station(lane, lanes_per_tile) for lane in range(self.lanes)]
        self.done_delay = [SAVE_TO_DONE + 2 * station(lane, lanes_per_tile) for lane in range(self.lanes)]
        self.lookup_delay = [FETCH_TO_LOOKUP + station(lane, lanes_per_tile) for lane in range(self.lanes)]
        self.word_delay = [BEAT_TO_LOOKUP + station(lane, lanes_per_tile) for lane in range(self.lanes)]

        self.ingress_total = []
        self.scan_total = []
        self.bus_log = bytearray()
        self.lane_log = [[] for _ in LANE_OUTCOMES]
        self.choice_free = []

    # lane choice
    def eligible(self, lane):
        if self.slot_state[2 * lane + self.next_ctx[lane]] != FREE:
            return False
        return self.free[lane] >= self.min_free

    def choose(self):
        best = -1
        best_free = -1
        for lane in range(self.lanes):
            if self.eligible(lane) and self.free[lane] > best_free:
                best = lane
                best_free = self.free[lane]
        return best

    def assign(self, segment, lane, cycle):
        ctx = self.next_ctx[lane]
        self.next_ctx[lane] = ctx ^ 1
        segment.lane = lane
        segment.slot = 2 * lane + ctx
        segment.chosen = cycle
        segment.state = HELD
        self.slot_state[segment.slot] = HELD
        same_flow = self.active[segment.flow]
        segment.blockers = tuple(same_flow)
        same_flow.append(segment)
        self.held.append(segment)
        self.contexts[lane].append(segment)
        self.choice_free.append(self.free[lane])

    def release(self, segment):
        segment.state = FREE
        self.slot_state[segment.slot] = FREE
        self.active[segment.flow].remove(segment)

    # fetch ordering
    @staticmethod
    def fetch_ready(segment):
        for older in segment.blockers:
            if older.state == HELD:
                return False
            if older.state == ISSUED:
                if not (segment.direction == RESPONSE and older.direction == REQUEST):
                    return False
        return True

    def issue_fetch(self, cycle):
        if not self.held or self.fetch_credits == 0:
            return
        pick = None
        for segment in self.held:
            if self.fetch_ready(segment) and (pick is None or segment.slot < pick.slot):
                pick = segment
        if pick is None:
            return
        self.held.remove(pick)
        pick.state = ISSUED
        pick.fetched = cycle
        self.slot_state[pick.slot] = ISSUED
        pick.start_ready = cycle + self.lookup_delay[pick.lane]
        self.fetch_credits -= 1
        self.fetch_credit_arrival[cycle + FETCH_CREDIT_RETURN] += 1

    def run(self):
        source = ingress_beats(self.segments)
        offered = next(source, None)
        fifo = collections.deque()
        ingress_total = 0
        scan_total = 0
        remaining = len(self.segments)
        cycle = 0
        progress = 0
        stuck = 0
        free = self.free
        contexts = self.contexts
        lane_resume = self.lane_resume
        lane_log = self.lane_log
        lane_count = [0] * len(LANE_OUTCOMES)

        while remaining:
            # arrivals
            for lane in self.credit_arrival.pop(cycle, ()):
                free[lane] += 1
            for segment in self.done_arrival.pop(cycle, ()):
                self.release(segment)
                remaining -= 1
            self.fetch_credits += self.fetch_credit_arrival.pop(cycle, 0)
            occupancy = len(fifo)

            # ingress register to segment bus
            outcome = BUS_NO_BEAT
            if fifo and fifo[0][4] <= cycle:
                segment, end, _, start, _ = fifo[0]
                if start and segment.lane < 0:
                    lane = self.choose()
                    if lane >= 0:
                        self.assign(segment, lane, cycle)
                    else:
                        outcome = BUS_NO_LANE
                lane = segment.lane
                if lane >= 0 and cycle >= segment.chosen + self.choice_bubble:
                    k = segment.sent
                    if k & 1 or free[lane] > 0:
                        if not k & 1:
                            free[lane] -= 1
                        k += 1
                        segment.sent = k
                        outcome = BUS_DATA
                        if not k & 1 or k == segment.beats:
                            segment.word_ready[(k - 1) >> 1] = cycle + self.word_delay[lane]
                        if k == end:
                            fifo.popleft()
                    else:
                        outcome = BUS_NO_CREDIT
            self.bus_log.append(outcome)

            # fetch issue
            self.issue_fetch(cycle)

            # ingress handshake, tready from the skid buffer state
            if offered is not None and occupancy < 2:
                segment, end, taken, start = offered
                if start:
                    segment.handshake = cycle
                fifo.append((segment, end, taken, start, cycle + 1))
                ingress_total += taken
                offered = next(source, None)
            self.ingress_total.append(ingress_total)

            # lanes
            for lane in range(self.lanes):
                queue = contexts[lane]
                if not queue:
                    lane_count[LANE_EMPTY] += 1
                    continue
                segment = queue[0]
                if segment.start_ready > cycle:
                    lane_count[LANE_FETCH_HELD if segment.state == HELD else LANE_START_FLIGHT] += 1
                    continue
                position = segment.position
                if segment.word_ready[position // WORD_BYTES] > cycle or lane_resume[lane] > cycle:
                    lane_count[LANE_NO_WORD] += 1
                    continue
                lane_count[LANE_SCAN] += 1
                position += 1
                segment.position = position
                scan_total += 1
                if position == segment.length:
                    self.credit_arrival[cycle + self.credit_delay[lane]].append(lane)
                    self.done_arrival[cycle + self.done_delay[lane]].append(segment)
                    queue.popleft()
                    lane_resume[lane] = cycle + 1 + self.switch_gap
                elif not position & (WORD_BYTES - 1):
                    self.credit_arrival[cycle + self.credit_delay[lane]].append(lane)
            self.scan_total.append(scan_total)
            for reason, count in enumerate(lane_count):
                lane_log[reason].append(count)

            if scan_total != progress or outcome == BUS_DATA:
                progress = scan_total
                stuck = cycle
            elif cycle - stuck > STALL_PATIENCE:
                raise RuntimeError("no progress since cycle %d" % stuck)
            cycle += 1

        assert free == [RING_WORDS] * self.lanes
        assert all(state == FREE for state in self.slot_state)
        assert not self.held
        return cycle

    def window(self):
        first = self.segments[WINDOW_MARGIN].handshake
        last = self.segments[len(self.segments) - WINDOW_MARGIN].handshake

        def span(series):
            return series[last - 1] - series[first - 1]

        cycles = last - first
        result = {
            "cycles": cycles,
            "segments": len(self.segments) - 2 * WINDOW_MARGIN,
            "bytes_per_cycle": span(self.ingress_total) / cycles,
            "busy": span(self.scan_total) / (self.lanes * cycles),
        }
        bus = self.bus_log[first:last]
        for outcome, name in enumerate(BUS_OUTCOMES):
            result["bus " + name] = bus.count(outcome) / cycles
        for outcome, name in enumerate(LANE_OUTCOMES):
            result["lane " + name] = span(self.lane_log[outcome]) / (self.lanes * cycles)
        return result


def simulate(job):
    kind, count, seed, min_free, flows, options = job
    model = Model(workload(kind, count, seed, flows), min_free, options.choice_bubble, options.switch_gap,
                  options.lanes_per_tile)
    model.run()
    result = model.window()
    result["choice_free"] = statistics.mean(model.choice_free[WINDOW_MARGIN:-WINDOW_MARGIN])
    result["choice_free_low"] = min(model.choice_free[WINDOW_MARGIN:-WINDOW_MARGIN])
    return result


def run_jobs(jobs, processes):
    if processes < 2 or len(jobs) < 2:
        return [simulate(job) for job in jobs]
    with multiprocessing.Pool(2) as pool:
        return pool.map(simulate, jobs)


def print_sweep(title, results, values, seeds):
    print(title)
    print("  min_free " + " ".join("seed %-3d" % seed for seed in seeds) + "    mean     min   busy  chosen free")
    index = 0
    for min_free in values:
        group = results[index:index + len(seeds)]
        index += len(seeds)
        figures = [result["bytes_per_cycle"] for result in group]
        print("  %8d " % min_free + " ".join("%8.3f" % figure for figure in figures)
              + " %8.3f %7.3f %6.3f %6.1f (%d)" % (
                  statistics.mean(figures), min(figures), statistics.mean(r["busy"] for r in group),
                  statistics.mean(r["choice_free"] for r in group), min(r["choice_free_low"] for r in group)))


def print_losses(title, results):
    print(title)
    for name in BUS_OUTCOMES:
        print("  bus %-18s %6.2f %%" % (name, 100 * statistics.mean(r["bus " + name] for r in results)))
    for name in LANE_OUTCOMES:
        print("  lane %-17s %6.2f %%" % (name, 100 * statistics.mean(r["lane " + name] for r in results)))


def print_case(title, results):
    figures = [result["bytes_per_cycle"] for result in results]
    print("%s: bytes per cycle %s (mean %.3f), lane busy %.3f, window %d segments" % (
        title, " ".join("%.3f" % figure for figure in figures), statistics.mean(figures),
        statistics.mean(r["busy"] for r in results), results[0]["segments"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=512)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--min-free", type=int, nargs="+", default=[32, 40, 48, 52, 56, 60, 62, 63, 64])
    parser.add_argument("--reset-value", type=int, default=48)
    parser.add_argument("--choice-bubble", type=int, default=0)
    parser.add_argument("--switch-gap", type=int, default=0)
    parser.add_argument("--lanes-per-tile", type=int, choices=(3, 4), default=4)
    parser.add_argument("--processes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--sweep-only", action="store_true")
    args = parser.parse_args()
    if args.segments < 2 * WINDOW_MARGIN + 300:
        parser.error("the steady-state window needs at least %d segments" % (2 * WINDOW_MARGIN + 300))
    begin = time.time()
    target = TARGET_FRACTION * TILES * args.lanes_per_tile
    reset = args.reset_value

    # stated workload
    jobs = [("workload", args.segments, seed, min_free, 256, args)
            for min_free in args.min_free for seed in args.seeds]
    sweep = run_jobs(jobs, args.processes)
    print_sweep("workload, %d segments, target %.1f bytes per cycle" % (args.segments, target),
                sweep, args.min_free, args.seeds)
    if args.sweep_only:
        print("run time %.1f s" % (time.time() - begin))
        return
    at_reset = run_jobs([("workload", args.segments, seed, reset, 256, args) for seed in args.seeds],
                        args.processes)
    print_losses("workload at min_free %d, cycle shares in the window" % reset, at_reset)

    # flow conflicts
    conflict_values = [32, 40, 48, 56]
    conflict_seeds = args.seeds[:3]
    jobs = [("random", args.segments, seed, min_free, 64, args)
            for min_free in conflict_values for seed in conflict_seeds]
    print_sweep("random order over 64 flows (no exclusion)", run_jobs(jobs, args.processes),
                conflict_values, conflict_seeds)

    # random order and burst
    print_case("random order over 256 flows, min_free %d" % reset,
               run_jobs([("random", args.segments, seed, reset, 256, args) for seed in args.seeds],
                        args.processes))
    print_case("random order over 256 flows, min_free 64",
               run_jobs([("random", args.segments, seed, 64, 256, args) for seed in args.seeds],
                        args.processes))
    burst = Model(workload("burst", 2 * WINDOW_MARGIN + 32, 1), reset, args.choice_bubble, args.switch_gap,
                  args.lanes_per_tile)
    burst.run()
    result = burst.window()
    spacing = [later.fetched - earlier.fetched
               for earlier, later in zip(burst.segments[WINDOW_MARGIN:-WINDOW_MARGIN],
                                         burst.segments[WINDOW_MARGIN + 1:-WINDOW_MARGIN + 1])]
    print("burst of 1,460-byte request segments of one flow, min_free %d: bytes per cycle %.3f, "
          "fetch spacing %d to %d cycles, window %d segments" % (
              reset, result["bytes_per_cycle"], min(spacing), max(spacing), result["segments"]))
    print("run time %.1f s" % (time.time() - begin))


if __name__ == "__main__":
    main()
