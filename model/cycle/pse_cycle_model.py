#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import random
import statistics
import sys
import time

TILES = 4
LANES_PER_TILE = 4
LANES = TILES * LANES_PER_TILE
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


def station(lane):
    tile = lane // LANES_PER_TILE
    return 1 if tile in (0, TILES - 1) else 0


class Segment:
    __slots__ = ("index", "flow", "direction", "length", "beats", "word_ready", "start_ready", "position",
                 "sent", "lane", "slot", "state", "blockers", "handshake", "chosen", "fetched")

    def __init__(self, index, flow, direction, length):
        self.index = index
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
    for index in range(count):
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
        segments.append(Segment(index, flow, direction, size))
    return segments


class Model:
    def __init__(self, segments, min_free, policy="contract", choice_bubble=0, switch_gap=0):
        self.segments = segments
        self.min_free = min_free
        self.policy = policy
        self.choice_bubble = choice_bubble
        self.switch_gap = switch_gap

        self.free = [RING_WORDS] * LANES
        self.next_ctx = [0] * LANES
        self.slot_state = [FREE] * (2 * LANES)
        self.fetch_credits = FETCH_QUEUE_DEPTH
        self.held = []
        self.active = collections.defaultdict(list)
        self.contexts = [collections.deque() for _ in range(LANES)]
        self.lane_resume = [0] * LANES

        self.credit_arrival = collections.defaultdict(list)
        self.done_arrival = collections.defaultdict(list)
        self.fetch_credit_arrival = collections.defaultdict(int)

        self.credit_delay = [CREDIT_RETURN + station(lane) for lane in range(LANES)]
        self.done_delay = [SAVE_TO_DONE + 2 * station(lane) for lane in range(LANES)]
        self.lookup_delay = [FETCH_TO_LOOKUP + station(lane) for lane in range(LANES)]
        self.word_delay = [BEAT_TO_LOOKUP + station(lane) for lane in range(LANES)]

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
        for lane in range(LANES):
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

    # fetch ordering, contract 6.1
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
            for lane in range(LANES):
                queue = contexts[lane]
                if not queue:
                    lane_count[LANE_EMPTY] += 1
                    continue
                segment = queue[0]
                if segment.start_ready > cycle:
                    lane_count[LANE_FETCH_HELD if segment.state == HELD else LANE_START_FLIGHT] += 1
                    continue
                position = segment.position
                if segment.word_ready[position >> 5] > cycle or lane_resume[lane] > cycle:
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

        assert free == [RING_WORDS] * LANES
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
            "busy": span(self.scan_total) / (LANES * cycles),
        }
        bus = self.bus_log[first:last]
        for outcome, name in enumerate(BUS_OUTCOMES):
            result["bus " + name] = bus.count(outcome) / cycles
        for outcome, name in enumerate(LANE_OUTCOMES):
            result["lane " + name] = span(self.lane_log[outcome]) / (LANES * cycles)
        return result


def simulate(job):
    kind, count, seed, min_free, policy, options = job
    model = Model(workload(kind, count, seed, **options.get("workload", {})), min_free, policy,
                  options.get("choice_bubble", 0), options.get("switch_gap", 0))
    model.run()
    result = model.window()
    result.update(kind=kind, seed=seed, min_free=min_free, policy=policy)
    result["choice_free"] = statistics.mean(model.choice_free)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=512)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--min-free", type=int, nargs="+", default=[32, 40, 48, 56, 60, 62, 63, 64])
    parser.add_argument("--kind", default="workload")
    parser.add_argument("--policy", default="contract")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    jobs = [(args.kind, args.segments, seed, min_free, args.policy, {})
            for min_free in args.min_free for seed in args.seeds]
    begin = time.time()
    with multiprocessing.Pool(min(2, args.jobs)) as pool:
        results = pool.map(simulate, jobs)
    for result in results:
        print("%-8s mf=%2d seed=%d bpc=%6.3f busy=%.4f | bus nl=%.4f nc=%.4f nb=%.4f | lane empty=%.4f held=%.4f "
              "flight=%.4f word=%.4f | chosen free %.1f" % (
                  result["kind"], result["min_free"], result["seed"], result["bytes_per_cycle"], result["busy"],
                  result["bus no lane"], result["bus no credit"], result["bus no beat"], result["lane empty"],
                  result["lane fetch held"], result["lane start in flight"], result["lane word missing"],
                  result["choice_free"]))
    print("%.1f s" % (time.time() - begin), file=sys.stderr)


if __name__ == "__main__":
    main()
