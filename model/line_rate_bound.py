#!/usr/bin/env python3
"""Line-rate bound of the workload run"""

import sys
import time
from concurrent.futures import ProcessPoolExecutor

import hbmc_model

# DRAM timing defaults in pclk cycles
T_RCD = 12
T_RP = 12
T_RAS = 27
T_RTP = 4
T_RTW = 4
T_WR = 16
T_RRD_S = 2
T_RRD_L = 3
T_FAW = 13
T_CCD_L = 2
T_WTR_S = 6
T_WTR_L = 8
T_RFC = 128
T_REFI = 97

QUEUE_DEPTH = 24
AGE_LIMIT = 64
CHANNELS = 8
PORTS = 8

# workload run of the bench
STREAM_CHUNK = 64
WARMUP_FCLK = 400
WINDOW_FCLK = 2000
MEASURED_PCT = 85.1

# Channel 0 of the bench leaves pclk reset at edge 36 and RECOVERY at edge 435, so its first bank falls due
# at edge 532. The ports open at 988.8 ns, which is edge 791 and cycle 0 here.
FIRST_DUE = 532 - 791

SPLIT_PCLK = 1
NEVER = -10 ** 6


# Address map and the bench's stream generator

def bank_of(line):
    return (((line >> 10) & 1) << 4) | (((line >> 11) & 3) << 2) | ((line >> 3) & 3)


def group_of(bank):
    return ((bank >> 4) << 2) | (bank & 3)


def stream_line(port, count):
    line = (port << 10) + count
    write = ((count // STREAM_CHUNK) + port) % 4 == 3
    return line, write


def turn_bank(turn):
    turn %= 32
    return ((turn & 7) << 2) | (turn >> 3)


# Grant order of each channel from the crossbar of the queueing model

class StreamModel(hbmc_model.Model):
    def __init__(self):
        self.now = 0
        self.grants = [[] for _ in range(CHANNELS)]
        super().__init__(2, True, "stream", seed=1, both_bid=True)

    def source(self, port, workload):
        base = self.region_base << 28
        count = [0]

        def next_line():
            line, write = stream_line(port, count[0])
            count[0] += 1
            return hbmc_model.make_request(base | line, port, int(write), 3)
        return next_line

    def fclk_edge(self, now):
        self.now = now
        super().fclk_edge(now)

    def arbitrate(self):
        grants = super().arbitrate()
        latency = 2 * hbmc_model.FCLK_PS + (hbmc_model.FIFO_SYNC_PCLK + SPLIT_PCLK) * hbmc_model.PCLK_PS
        for port, entry, channel in grants:
            self.grants[channel.index].append(((self.now + latency) // hbmc_model.PCLK_PS, entry["id"]))
        return grants


def crossbar_order(fclk_cycles):
    model = StreamModel()
    model.run(fclk_cycles, 1)
    return model.grants


def rotation_order(lines_per_channel):
    orders = []
    for c in range(CHANNELS):
        order = [(0, (port, 8 * k + c)) for k in range(lines_per_channel // PORTS + 1) for port in range(PORTS)]
        orders.append(order[:lines_per_channel])
    return orders


def channel_requests(order):
    requests = []
    for ready, (port, count) in order:
        line, write = stream_line(port, count)
        requests.append({"ready": ready, "bank": bank_of(line), "row": line >> 13, "write": write})
    return requests


# Fewest read-write switches of any pick

def fewest_switches(requests, depth, first, last):
    positions = {False: [k for k, r in enumerate(requests) if not r["write"]],
                 True: [k for k, r in enumerate(requests) if r["write"]]}

    # The n-th request of one direction enters the queue only after all but depth - 1 of the requests of the
    # other direction ahead of it have issued. A run ends where that fails, and a longer run never hurts.
    def extend(direction, issued):
        own = positions[direction]
        n = issued[direction]
        while n < len(own) and own[n] - n - issued[not direction] < depth:
            n += 1
        return n

    best = None
    for direction in (False, True):
        issued = {False: 0, True: 0}
        counts = {"read to write": 0, "write to read": 0}
        while issued[False] + issued[True] < last:
            issued[direction] = extend(direction, issued)
            if first <= issued[False] + issued[True] < last:
                counts["write to read" if direction else "read to write"] += 1
            direction = not direction
        if best is None or sum(counts.values()) < sum(best.values()):
            best = counts
    return best


def switch_loss(counts):
    return counts["read to write"] * (T_RTW - 1) + counts["write to read"] * (T_WTR_S - 1)


# One pseudo-channel under the pick rules of the specification, without pipeline lag

def run_pick(requests, window, depth=QUEUE_DEPTH, refresh=True, phase=0, turn=0, turnaround=True,
             age_limit=None, age_pause=False, lag=None):
    bank_open = [False] * 32
    bank_row = [0] * 32
    t_act = [NEVER] * 32
    t_pre = [NEVER] * 32
    t_rd = [NEVER] * 32
    t_wr = [NEVER] * 32
    t_ref = [NEVER] * 32
    t_col_group = [NEVER] * 8
    t_wr_group = [NEVER] * 8
    t_rd_any = NEVER
    acts = [NEVER] * 4
    rtw = T_RTW if turnaround else 1
    wtr_s = T_WTR_S if turnaround else 1
    wtr_l = T_WTR_L if turnaround else T_CCD_L
    first_due = FIRST_DUE + phase
    start, stop = window
    due = []
    queue = []
    arrived = 0
    before = 0
    columns = 0
    writes = 0
    oldest = None
    waited = 0
    last_write = None
    last_row = None
    entered = {}
    switches = {"read to write": 0, "write to read": 0}
    runs = {False: 0, True: 0}

    def act_ok(bank, t):
        if t - t_pre[bank] < T_RP or t - t_ref[bank] < T_RFC or t - acts[0] < T_FAW:
            return False
        return all(t - t_act[other] >= (T_RRD_L if group_of(other) == group_of(bank) else T_RRD_S)
                   for other in range(32) if other != bank)

    def pre_ok(bank, t):
        return (t - t_act[bank] >= T_RAS and t - t_rd[bank] >= T_RTP and t - t_wr[bank] >= T_WR
                and t - t_ref[bank] >= T_RFC)

    def column_ok(request, t):
        bank = request["bank"]
        group = group_of(bank)
        if t - t_act[bank] < T_RCD or t - t_col_group[group] < T_CCD_L:
            return False
        if request["write"]:
            return t - t_rd_any >= rtw
        return all(t - t_wr_group[g] >= (wtr_l if g == group else wtr_s) for g in range(8))

    for t in range(stop):
        # Let a bank fall due every T_REFI, in the turn of the interface
        falls_due = refresh and (t - first_due) % T_REFI == 0
        if falls_due:
            due.append(turn_bank((t - first_due) // T_REFI + turn))
        blocked = set(due[:-1] if falls_due else due)

        # Count the cycles that the oldest entry has been the oldest
        if queue and queue[0] is oldest:
            bank = oldest["bank"]
            if not (age_pause and (bank in due or t - t_ref[bank] < T_RFC)):
                waited += 1
        else:
            oldest = queue[0] if queue else None
            waited = 0
        hold = age_limit is not None and waited >= age_limit
        candidates = queue[:1] if hold else queue

        # Mask what the row command of the previous edge touched, and entries written at that edge
        if lag in ("all", "mask") and last_row:
            masked = range(32) if last_row[0] == "REF" else (last_row[1],)
            candidates = [r for r in candidates if r["bank"] not in masked]
        if lag in ("all", "entry"):
            candidates = [r for r in candidates if entered[id(r)] < t - 1]

        # Take the oldest row hit whose column command is allowed
        column = None
        for request in candidates:
            bank = request["bank"]
            if bank_open[bank] and bank_row[bank] == request["row"] and bank not in blocked and column_ok(request, t):
                column = request
                break
        column_bank = column["bank"] if column else None

        # Give the row slot to the oldest due bank that can take its PRE or REF
        row = None
        for bank in due:
            if bank == column_bank:
                continue
            if bank_open[bank] and pre_ok(bank, t):
                row = ("PRE", bank, 0)
                break
            if not bank_open[bank] and t - t_pre[bank] >= T_RP and t - t_ref[bank] >= T_RFC:
                row = ("REF", bank, 0)
                break

        # Otherwise serve the oldest miss whose ACT or PRE is allowed, closing no row that an entry hits
        misses = [r for r in candidates if r["bank"] not in due and r["bank"] != column_bank
                  and not (bank_open[r["bank"]] and bank_row[r["bank"]] == r["row"])]
        for request in misses if row is None else []:
            bank = request["bank"]
            if not bank_open[bank] and act_ok(bank, t):
                row = ("ACT", bank, request["row"])
                break
            if bank_open[bank] and pre_ok(bank, t) and (hold or not any(
                    other["bank"] == bank and other["row"] == bank_row[bank] for other in queue)):
                row = ("PRE", bank, 0)
                break

        # Issue the column command
        if column is not None:
            bank = column["bank"]
            group = group_of(bank)
            t_col_group[group] = t
            if column["write"]:
                t_wr[bank] = t
                t_wr_group[group] = t
            else:
                t_rd[bank] = t
                t_rd_any = t
            queue.remove(column)
            if t < start:
                before += 1
            else:
                columns += 1
                writes += column["write"]
                if last_write != column["write"]:
                    runs[column["write"]] += 1
                    if last_write is not None:
                        switches["read to write" if column["write"] else "write to read"] += 1
            last_write = column["write"]

        # Issue the row command
        last_row = row
        if row is not None:
            op, bank, address = row
            if op == "ACT":
                bank_open[bank] = True
                bank_row[bank] = address
                t_act[bank] = t
                acts = acts[1:] + [t]
            elif op == "PRE":
                bank_open[bank] = False
                t_pre[bank] = t
            else:
                t_ref[bank] = t
                due.remove(bank)

        # Write one half per cycle into the queue
        if len(queue) < depth and arrived < len(requests) and requests[arrived]["ready"] <= t:
            queue.append(requests[arrived])
            entered[id(requests[arrived])] = t
            arrived += 1

    return {"columns": columns, "cycles": stop - start, "before": before, "switches": switches, "runs": runs,
            "writes": writes}


def run_case(case):
    name, orders, window, options = case
    results = []
    for c in range(CHANNELS):
        requests = channel_requests(orders[c])
        result = run_pick(requests, window, **options)
        depth = options.get("depth", QUEUE_DEPTH)
        result["fewest"] = fewest_switches(requests, depth, result["before"], result["before"] + result["columns"])
        results.append(result)
    return name, results


def rate_pct(results):
    return 100.0 * sum(r["columns"] for r in results) / sum(r["cycles"] for r in results)


def ceiling_pct(results):
    columns = sum(r["columns"] for r in results)
    return 100.0 * columns / (columns + sum(switch_loss(r["fewest"]) for r in results))


def run_length(results, write):
    commands = sum(r["writes"] if write else r["columns"] - r["writes"] for r in results)
    return commands / max(1, sum(r["runs"][write] for r in results))


def per_channel(results, key):
    return sum(key(r) for r in results) / CHANNELS


def main():
    began = time.time()
    start = round(WARMUP_FCLK * hbmc_model.FCLK_PS / hbmc_model.PCLK_PS)
    stop = round((WARMUP_FCLK + WINDOW_FCLK) * hbmc_model.FCLK_PS / hbmc_model.PCLK_PS)
    window = (start, stop)
    print(f"window: pclk cycles {start} to {stop} after the ports open, first bank due at {FIRST_DUE}", flush=True)

    # Take the arrival order from the crossbar, and a plain rotation to compare
    print("crossbar: granting the eight streams in the queueing model", flush=True)
    crossbar = crossbar_order(WARMUP_FCLK + WINDOW_FCLK + 200)
    print(f"crossbar: {sum(len(order) for order in crossbar)} lines granted", flush=True)
    rotation = rotation_order(stop + 200)

    # Vary one thing at a time from the base case
    base = "spec pick"
    paused = {"age_limit": AGE_LIMIT, "age_pause": True}
    cases = [
        (base, crossbar, window, {}),
        ("refresh off", crossbar, window, {"refresh": False}),
        ("no read-write turnaround", crossbar, window, {"turnaround": False}),
        ("rotation order", rotation, window, {}),
        ("QUEUE_DEPTH 32", crossbar, window, {"depth": 32}),
        ("QUEUE_DEPTH 40", crossbar, window, {"depth": 40}),
        (f"AGE_LIMIT {AGE_LIMIT} hold", crossbar, window, {"age_limit": AGE_LIMIT}),
        (f"AGE_LIMIT {AGE_LIMIT} hold, paused by refresh", crossbar, window, paused),
        ("lag masks", crossbar, window, {"lag": "all"}),
        ("lag of new entries only", crossbar, window, {"lag": "entry"}),
        ("masks after ACT, PRE and REF only", crossbar, window, {"lag": "mask"}),
        ("lag masks, refresh off", crossbar, window, {"lag": "all", "refresh": False}),
        ("lag masks, paused hold", crossbar, window, dict(paused, lag="all")),
        ("lag masks, paused hold, QUEUE_DEPTH 32", crossbar, window, dict(paused, lag="all", depth=32)),
        ("lag masks, paused hold, QUEUE_DEPTH 40", crossbar, window, dict(paused, lag="all", depth=40)),
    ]
    shown = len(cases)
    ages = [(limit, pause) for limit in (16, 32, 48, 96, 128, 192) for pause in (False, True)]
    cases += [(f"AGE_LIMIT {limit}" + (", paused" if pause else ""), crossbar, window,
               {"age_limit": limit, "age_pause": pause}) for limit, pause in ages]
    phases = [(phase, turn) for phase in range(0, T_REFI, 24) for turn in range(0, 32, 4) if phase or turn]
    cases += [(f"refresh {phase} cycles, {turn} turns later", crossbar, window, {"phase": phase, "turn": turn})
              for phase, turn in phases]

    print(f"pick: {len(cases)} cases of {CHANNELS} channels on 4 processes", flush=True)
    print(f"  {'case':40s} {'rate':>6} {'R->W':>5} {'W->R':>5} {'W run':>6} {'R run':>6} {'ceiling':>8}")
    outcome = {}
    with ProcessPoolExecutor(max_workers=4) as pool:
        for k, (name, results) in enumerate(pool.map(run_case, cases)):
            outcome[name] = results
            if k >= shown:
                continue
            print(f"  {name:40s} {rate_pct(results):6.1f} "
                  f"{per_channel(results, lambda r: r['switches']['read to write']):5.1f} "
                  f"{per_channel(results, lambda r: r['switches']['write to read']):5.1f} "
                  f"{run_length(results, True):6.1f} {run_length(results, False):6.1f} "
                  f"{ceiling_pct(results):8.1f}", flush=True)

    # Take the best hold setting and the spread over refresh phases
    held = [(rate_pct(outcome[name]), name) for name, _, _, options in cases if "age_limit" in options
            and "lag" not in options] + [(rate_pct(outcome[base]), "no hold")]
    best, best_name = max(held)
    print(f"  {'best of ' + str(len(held)) + ' hold settings':40s} {best:6.1f}  ({best_name})")
    swept = [rate_pct(outcome[name]) for name, _, _, options in cases if "phase" in options]
    swept.append(rate_pct(outcome[base]))
    print(f"  {'refresh phase and turn, ' + str(len(swept)) + ' cases':40s} {min(swept):6.1f} to {max(swept):.1f}")

    # Report the base case channel by channel
    results = outcome[base]
    print(f"\n{base}, per channel")
    print(f"  {'channel':>7} {'columns':>7} {'rate':>6} {'R->W':>5} {'W->R':>5} {'fewest':>7} {'ceiling':>8}")
    for c, r in enumerate(results):
        print(f"  {c:7d} {r['columns']:7d} {100.0 * r['columns'] / r['cycles']:6.1f} "
              f"{r['switches']['read to write']:5d} {r['switches']['write to read']:5d} "
              f"{sum(r['fewest'].values()):7d} {ceiling_pct([r]):8.1f}")

    # Split the lost cycles by cause
    refresh_off = outcome["refresh off"]
    cycles = per_channel(results, lambda r: r["cycles"])
    forced = per_channel(refresh_off, lambda r: switch_loss(r["fewest"]))
    oldest_first = cycles - per_channel(refresh_off, lambda r: r["columns"]) - forced
    refresh_cost = per_channel(refresh_off, lambda r: r["columns"]) - per_channel(results, lambda r: r["columns"])
    other = cycles - per_channel(outcome["no read-write turnaround"], lambda r: r["columns"])
    print(f"\nlost pclk cycles per channel in a window of {cycles:.0f}")
    for cause, count in (("fewest read-write switches", forced), ("further switches and gaps", oldest_first),
                         ("refresh", refresh_cost), ("row misses and bank groups", other)):
        print(f"  {cause:28s} {count:6.1f} {100.0 * count / cycles:5.1f}%")

    print(f"\nbound {best:.1f}% ({base} {rate_pct(results):.1f}%), switch ceiling {ceiling_pct(results):.1f}%, "
          f"measured {MEASURED_PCT}%")
    print(f"took {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
