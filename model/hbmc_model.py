#!/usr/bin/env python3
"""Komatiite-HBMC transaction-level model"""

import collections
import heapq
import random

FCLK_PS = 943
PCLK_PS = 1250
PORTS = 8
CHANNELS = 8
SLOTS = 64
SLOT_FIFO_DEPTH = 4
QUEUE_LINES = 32
CREDIT_RETURN_FCLK = 6
FIFO_SYNC_PCLK = 2
COMPLETION_PCLK = 40
REGION_BASE = 0x1234

STATUS_OK = 0
STATUS_REQUEST_ERROR = 2
STATUS_ABORTED = 3

RUN_FCLK = 20000
WARMUP_FCLK = 2000


# Request format and address map

def word_parity(vector):
    parity = 0
    for k in range(3):
        word = (vector >> (32 * k)) & 0xFFFFFFFF
        parity |= (bin(word).count("1") & 1) << k
    return parity


def request_vector(addr, host, write, mask):
    return addr | (host << 58) | (write << 90) | (mask << 91)


def make_request(addr, host, write, mask):
    vector = request_vector(addr, host, write, mask)
    return {"addr": addr, "host": host, "write": write, "mask": mask,
            "parity": word_parity(vector)}


def decode(request, region_base, chan_fold):
    addr = request["addr"]
    vector = request_vector(addr, request["host"], request["write"], request["mask"])
    parity_error = word_parity(vector) != request["parity"]
    region_error = (addr >> 28) != region_base
    mask_error = request["mask"] == 0

    row = (addr >> 13) & 0x7FFF
    channel = addr & 7
    for g in range(5):
        if (chan_fold >> g) & 1:
            channel ^= (row >> (3 * g)) & 7
    bank = (((addr >> 10) & 1) << 4) | (((addr >> 11) & 3) << 2) | ((addr >> 3) & 3)
    return {"channel": channel, "bank": bank, "row": row, "column": (addr >> 5) & 0x1F,
            "error": parity_error or region_error or mask_error}


# Port stage: input register and one or two entries

class Port:
    def __init__(self, index, entries, passing, source):
        self.index = index
        self.entry_limit = entries
        self.passing = passing
        self.source = source
        self.input = None
        self.entries = []
        self.unnotified = []
        self.ready = True
        self.sequence = 0

    # Offer the oldest entry whose channel shows a slot and queue space
    def candidate(self, chan_avail):
        if not self.entries:
            return None
        oldest = self.entries[0]
        if not self.passing or chan_avail[oldest["channel"]] or len(self.entries) == 1:
            return oldest
        younger = self.entries[1]
        if younger["channel"] != oldest["channel"] and chan_avail[younger["channel"]]:
            return younger
        return oldest

    # Offer every waiting entry whose channel no older entry bids for
    def bids(self):
        offered = []
        for entry in self.entries:
            if all(entry["channel"] != other["channel"] for other in offered):
                offered.append(entry)
        return offered

    def grant(self, entry):
        position = self.unnotified.index(entry["id"])
        assert position in (0, 1), "alloc_seq out of range"
        self.unnotified.pop(position)
        self.entries.remove(entry)
        return position

    def edge(self, region_base, chan_fold):
        if self.input is not None and len(self.entries) < self.entry_limit:
            decoded = decode(self.input, region_base, chan_fold)
            decoded["id"] = self.input["id"]
            self.entries.append(decoded)
            self.input = None

        if self.ready:
            request = self.source()
            request["id"] = (self.index, self.sequence)
            self.sequence += 1
            self.input = request
            self.unnotified.append(request["id"])

        # Keep room for one more request whether or not a grant comes
        held = len(self.entries) + (self.input is not None)
        self.ready = held <= self.entry_limit


# Crossbar channel state and join slice

class Channel:
    def __init__(self, index, phase_ps):
        self.index = index
        self.phase_ps = phase_ps
        self.pclk_edges = 0
        self.free_slots = collections.deque(range(SLOTS))
        self.slot_fifo = collections.deque()
        self.credit = QUEUE_LINES
        self.queue = collections.deque()
        self.credit_returns = collections.deque()
        self.releases = []
        self.open = True
        self.pointer = 0
        self.issued = 0
        self.released = collections.Counter()

    def available(self):
        return bool(self.slot_fifo) and (self.credit > 0 or not self.open)

    def push_slots(self):
        while self.free_slots and len(self.slot_fifo) < SLOT_FIFO_DEPTH:
            self.slot_fifo.append(self.free_slots.popleft())


class Model:
    def __init__(self, entries, passing, workload, seed, chan_fold=0, both_bid=False):
        self.both_bid = both_bid
        self.random = random.Random(seed)
        self.region_base = REGION_BASE
        self.chan_fold = chan_fold
        self.channels = [Channel(c, self.random.randrange(PCLK_PS)) for c in range(CHANNELS)]
        self.ports = [Port(i, entries, passing, self.source(i, workload)) for i in range(PORTS)]
        self.chan_avail = [True] * CHANNELS
        for channel in self.channels:
            channel.push_slots()

    def source(self, port, workload):
        base = self.region_base << 28
        if workload == "uniform":
            return lambda: make_request(base | self.random.randrange(1 << 28), port,
                                        self.random.randrange(2), 3)
        stream = [self.random.randrange(1 << 28)]

        def next_line():
            line = stream[0]
            stream[0] = (line + 1) & ((1 << 28) - 1)
            return make_request(base | line, port, 0, 3)
        return next_line

    # Pop one line per pclk cycle once its write has crossed the FIFO
    def pclk_edge(self, channel, now):
        if channel.queue and channel.queue[0][0] <= now:
            _, slot = channel.queue.popleft()
            channel.issued += 1
            channel.credit_returns.append(now + CREDIT_RETURN_FCLK * FCLK_PS)
            heapq.heappush(channel.releases, (now + COMPLETION_PCLK * PCLK_PS, slot, STATUS_OK))

    # Arbitrate round-robin per channel over one candidate per port
    def arbitrate(self):
        offers = collections.defaultdict(list)
        for port in self.ports:
            if self.both_bid:
                for entry in port.bids():
                    offers[entry["channel"]].append((port, entry))
                continue
            entry = port.candidate(self.chan_avail)
            if entry is not None:
                offers[entry["channel"]].append((port, entry))

        grants = []
        for c, candidates in offers.items():
            channel = self.channels[c]
            if not channel.slot_fifo:
                continue
            eligible = [(port, entry) for port, entry in candidates
                        if entry["error"] or not channel.open or channel.credit > 0]
            if not eligible:
                continue
            port, entry = min(eligible, key=lambda item: (item[0].index - channel.pointer) % PORTS)
            channel.pointer = (port.index + 1) % PORTS
            grants.append((port, entry, channel))
        return grants

    def fclk_edge(self, now):
        # Return credits and free released slots
        for channel in self.channels:
            while channel.credit_returns and channel.credit_returns[0] <= now:
                channel.credit_returns.popleft()
                channel.credit += 1
            while channel.releases and channel.releases[0][0] <= now:
                _, slot, status = heapq.heappop(channel.releases)
                channel.released[status] += 1
                channel.free_slots.append(slot)

        # Grant, allocate and send the line two edges later
        grants = self.arbitrate()
        grants.sort(key=lambda item: item[0].unnotified.index(item[1]["id"]))
        for port, entry, channel in grants:
            port.grant(entry)
            slot = channel.slot_fifo.popleft()
            if entry["error"]:
                heapq.heappush(channel.releases, (now + FCLK_PS, slot, STATUS_REQUEST_ERROR))
            elif not channel.open:
                heapq.heappush(channel.releases, (now + FCLK_PS, slot, STATUS_ABORTED))
            else:
                channel.credit -= 1
                assert channel.credit >= 0, "input queue overrun"
                written = now + 2 * FCLK_PS
                channel.queue.append((written + FIFO_SYNC_PCLK * PCLK_PS, slot))

        for port in self.ports:
            port.edge(self.region_base, self.chan_fold)

        # Register slot and queue availability
        for channel in self.channels:
            channel.push_slots()
        self.chan_avail = [channel.available() for channel in self.channels]

    def run(self, fclk_cycles, warmup):
        start_issued = 0
        start_ps = 0
        for n in range(1, fclk_cycles + 1):
            now = n * FCLK_PS
            for channel in self.channels:
                while channel.phase_ps + (channel.pclk_edges + 1) * PCLK_PS <= now:
                    channel.pclk_edges += 1
                    self.pclk_edge(channel, channel.phase_ps + channel.pclk_edges * PCLK_PS)
            self.fclk_edge(now)
            if n == warmup:
                start_issued = sum(channel.issued for channel in self.channels)
                start_ps = now
        issued = sum(channel.issued for channel in self.channels) - start_issued
        pclk_cycles = (fclk_cycles * FCLK_PS - start_ps) / PCLK_PS
        return 100.0 * issued / (CHANNELS * pclk_cycles)


# Check the decode on a few requests

def check_decode():
    base = REGION_BASE << 28
    channels = [decode(make_request(base | line, 0, 0, 3), REGION_BASE, 0)["channel"]
                for line in range(16)]
    assert channels == list(range(8)) * 2, "sequential lines do not visit the channels in turn"

    request = make_request(base | 0x5A5A5A5, 7, 1, 2)
    assert not decode(request, REGION_BASE, 0)["error"]
    request["parity"] ^= 4
    assert decode(request, REGION_BASE, 0)["error"], "parity error not seen"
    assert decode(make_request(0x5A5A5A5, 7, 1, 2), REGION_BASE, 0)["error"], "region error not seen"
    assert decode(make_request(base, 7, 1, 0), REGION_BASE, 0)["error"], "empty mask not seen"

    folded = decode(make_request(base | (5 << 13) | 2, 0, 0, 3), REGION_BASE, 1)
    assert folded["channel"] == 2 ^ 5, "fold not applied"
    print("decode: ok", flush=True)


def main():
    check_decode()
    cases = [
        ("uniform", 1, False, False, "one entry"),
        ("uniform", 2, False, False, "two entries, oldest only"),
        ("uniform", 2, True, False, "two entries, one candidate with passing"),
        ("uniform", 2, True, True, "two entries, both bid"),
        ("sequential", 1, False, False, "one entry"),
        ("sequential", 2, True, True, "two entries, both bid"),
    ]
    for workload, entries, passing, both_bid, label in cases:
        print(f"{workload}, {label}: running {RUN_FCLK} fclk cycles", flush=True)
        rate = Model(entries, passing, workload, seed=1, both_bid=both_bid).run(RUN_FCLK, WARMUP_FCLK)
        print(f"{workload}, {label}: line_rate_pct {rate:.1f}", flush=True)


if __name__ == "__main__":
    main()
