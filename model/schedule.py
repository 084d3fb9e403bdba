#!/usr/bin/env python3
"""Cycle-level check of the workload schedule and of the descriptor rate."""

import random
import sys
from collections import deque
from statistics import mean

import yasawa_model as m

CLK_NS = 7.2
CFG_NS = 20.0
PHASES = [0.1 + 0.8 * index for index in range(9)]

# Engine latencies in compute cycles. Only READ_LATENCY is fixed by the interface.
# The others are estimates, and each moves every first beat by the same amount.
READ_LATENCY = 3
FEEDER = 1
DRAIN_PIPE = 3
OUT_LATENCY = 3
LOAD_LATENCY = 3

PASS_K = 64
BLOCKS = 4
GROUPS = 4
GOAL = 128


def capture_offset(k):
    """Cycles from issue to the row 0 capture of logical column 0."""
    return READ_LATENCY + FEEDER + k


def drain_done(k):
    return capture_offset(k) + (m.COLUMNS - 1) + 31 + DRAIN_PIPE


def first_beat(k):
    return drain_done(k) + 1 + OUT_LATENCY


# Plans

def workload_plan(data=None, k=None, groups=None):
    """Packets and descriptors of the workload; data holds (vectors, rows) per group."""
    k = k or PASS_K
    groups = groups or GROUPS
    if data is None:
        data = [([[0] * 16] * m.DEPTH, [[0] * 8] * m.DEPTH)] * groups
    packets = []
    for group in range(groups):
        vectors, rows = data[group]
        packets.append(m.act_packet(group % 2, 0, vectors))
        packets.append(m.wgt_packet(group % 2, 0, rows))
    descriptors = []
    for group in range(groups):
        for index in range(BLOCKS * BLOCKS):
            last = index == BLOCKS * BLOCKS - 1
            descriptors.append(m.Descriptor(
                k=k, act_start=k * (index // BLOCKS), wgt_start=k * (index % BLOCKS),
                act_bank=group % 2, wgt_bank=group % 2, slot=index,
                release_act=last, release_wgt=last))
    return packets, descriptors


def k32_plan(count=48):
    packets = [m.act_packet(0, 0, [[0] * 16] * m.DEPTH), m.wgt_packet(0, 0, [[0] * 8] * m.DEPTH)]
    descriptors = [m.Descriptor(k=32, act_start=32 * (index % 8), wgt_start=32 * (index // 8 % 8),
                                slot=index % 16) for index in range(count)]
    return packets, descriptors


# Register port

class Access:
    def __init__(self, kind, perform, done=None):
        self.kind = kind
        self.perform = perform
        self.done = done
        self.value = None


class RegisterPort:
    """Four-phase port with registered pins and two-stage synchronizers both ways.

    DESC_LOW is acknowledged on the configuration side; every other access crosses.
    """

    def __init__(self):
        # testbench side
        self.req = 0
        self.state = "idle"
        self.access = None
        self.started = 0.0
        self.log = []

        # configuration side
        self.req_pin = 0
        self.ack_pin = 0
        self.active = None
        self.seen_ack = False
        self.req_cross = 0
        self.ack_sync = [0, 0]
        self.captured = None

        # compute side
        self.req_sync = [0, 0]
        self.ack = 0

    def cfg_edge(self, time, next_access):
        req = self.req
        if self.state == "wait_high" and self.ack_pin:
            req = 0
            self.state = "wait_low"
        elif self.state == "wait_low" and not self.ack_pin:
            self.log.append((self.access.kind, self.started, time))
            if self.access.done:
                self.access.done(self.access.value)
            self.state = "idle"
        if self.state == "idle":
            access = next_access()
            if access:
                self.access = access
                self.started = time
                req = 1
                self.state = "wait_high"

        ack_pin = self.ack_pin
        req_cross = self.req_cross
        if self.active is None:
            if self.req_pin and not self.ack_pin:
                self.seen_ack = False
                if self.access.kind == "desc_low":
                    self.active = "local"
                    self.access.value = self.access.perform()
                    ack_pin = 1
                else:
                    self.active = "cross"
                    self.captured = self.access
                    req_cross = 1
        elif self.active == "local":
            ack_pin = self.req_pin
        else:
            req_cross = self.req_pin
            ack_pin = self.ack_sync[1]
        if ack_pin:
            self.seen_ack = True
        elif self.active and self.seen_ack:
            self.active = None

        self.ack_sync = [self.ack, self.ack_sync[0]]
        self.req_pin = self.req
        self.req = req
        self.ack_pin = ack_pin
        self.req_cross = req_cross

    def clk_edge(self):
        ack = self.req_sync[1]
        perform = ack and not self.ack
        self.req_sync = [self.req_cross, self.req_sync[0]]
        self.ack = ack
        if perform:
            self.captured.value = self.captured.perform()


# Cycle-level run

class Simulation:
    def __init__(self, packets, descriptors, throttle, phase):
        self.host = m.Host()
        self.beats = deque((beat, index) for index, packet in enumerate(packets) for beat in packet)
        self.packet_done = [None] * len(packets)
        self.packet_start = [None] * len(packets)
        self.descriptors = descriptors
        self.throttle = throttle
        self.phase = phase
        self.port = RegisterPort()

        self.map_written = False
        self.next_descriptor = 0
        self.high_pending = None
        self.performed = 0
        self.credit = 0

        self.last_weight = -2
        self.loaded_at = {}
        self.engine_free = 0
        self.issue = []
        self.first = []
        self.waits = [dict() for _ in descriptors]
        self.events = []
        self.last_end = -1
        self.packets_started = 0
        self.packets_ended = 0

    # testbench register traffic

    def next_access(self):
        if not self.map_written:
            self.map_written = True
            return Access("fault_map", lambda: self.host.reg_write(m.FAULT_MAP, m.NO_FAULT))
        if self.high_pending is not None:
            descriptor = self.high_pending
            self.high_pending = None
            return Access("desc_high", lambda: self.push(descriptor))
        if self.next_descriptor >= len(self.descriptors):
            return None

        if self.throttle == "packets":
            allowed = self.next_descriptor - self.packets_started < m.QUEUE_DEPTH
        elif self.throttle == "ideal":
            allowed = (len(self.host.queue) + self.next_descriptor - self.performed
                       < m.QUEUE_DEPTH)
        else:
            if self.credit == 0:
                return Access("status", lambda: self.host.reg_read(m.STATUS) >> 4 & 7,
                              self.take_credit)
            self.credit -= 1
            allowed = True
        if not allowed:
            return None

        descriptor = self.descriptors[self.next_descriptor]
        self.next_descriptor += 1
        self.high_pending = descriptor
        return Access("desc_low", lambda: self.host.reg_write(m.DESC_LOW, descriptor.low))

    def take_credit(self, value):
        self.credit = value

    def push(self, descriptor):
        self.host.reg_write(m.DESC_LOW, descriptor.low)
        self.host.reg_write(m.DESC_HIGH, descriptor.high)
        self.performed += 1
        if self.host.event & m.QUEUE_FULL:
            raise RuntimeError("descriptor written to a full queue")

    # compute clock

    def stream(self, cycle):
        if not self.beats:
            return
        (data, user, last), packet = self.beats[0]
        host = self.host
        if host.seek_first:
            key = (user >> 9 & 1, user >> 8 & 1)
        else:
            key = host.packet["key"]
        if key[0] == m.WGT and cycle < self.last_weight + 2:
            return
        if not host.stream_ready(user):
            return
        if host.seek_first:
            self.packet_start[packet] = cycle
        host.stream_beat(data, user, last)
        self.beats.popleft()
        if key[0] == m.WGT:
            self.last_weight = cycle
        if last:
            self.packet_done[packet] = cycle
            self.loaded_at[key] = cycle

    def try_issue(self, cycle):
        number = len(self.issue)
        if number >= len(self.descriptors) or cycle < self.engine_free:
            return
        host = self.host
        reason = host.issue_blocker()
        if reason is None:
            head = host.queue[0]
            for key in ((m.ACT, head.act_bank), (m.WGT, head.wgt_bank)):
                if cycle < self.loaded_at.get(key, 0) + LOAD_LATENCY:
                    reason = "load latency"
        if reason:
            waits = self.waits[number]
            waits[reason] = waits.get(reason, 0) + 1
            return

        item = host.issue()
        k = item.descriptor.k
        self.issue.append(cycle)
        self.engine_free = cycle + k
        start = max(cycle + first_beat(k), self.last_end + 1)
        self.last_end = start + m.BEATS_PER_PACKET - 1
        self.first.append(start)
        self.events += [(cycle + k - 1, 0, "reads"), (cycle + drain_done(k), 1, "drain"),
                        (start, 2, "start"), (self.last_end, 3, "end")]

    def end_of_cycle(self, cycle):
        due = sorted(event for event in self.events if event[0] == cycle)
        self.events = [event for event in self.events if event[0] != cycle]
        for _, _, kind in due:
            if kind == "reads":
                self.host.finish_reads(compute=False)
            elif kind == "drain":
                self.host.finish_drain(compute=False)
            elif kind == "start":
                self.packets_started += 1
            else:
                self.host.finish_packet(compute=False)
                self.packets_ended += 1

    def run(self, limit=200000):
        cfg_edge = 0
        for cycle in range(limit):
            time = cycle * CLK_NS + self.phase
            while cfg_edge * CFG_NS < time:
                self.port.cfg_edge(cfg_edge * CFG_NS, self.next_access)
                cfg_edge += 1
            self.stream(cycle)
            self.try_issue(cycle)
            self.port.clk_edge()
            self.end_of_cycle(cycle)
            if self.packets_ended == len(self.descriptors):
                return cycle
        raise RuntimeError("schedule did not finish")


# Report

def run_plan(plan, throttle):
    sims = []
    for phase in PHASES:
        sim = Simulation(*plan, throttle, phase)
        sim.run()
        sims.append(sim)
    return sims


def macs_per_cycle(sim, first, last):
    macs = sum(128 * d.k for d in sim.descriptors[first:last])
    return macs / (sim.first[last] - sim.first[first])


def worst_window(sim, span):
    count = len(sim.first)
    span = min(span, count - 1)
    return min(macs_per_cycle(sim, first, last)
               for first in range(count) for last in range(first + span, count))


def gaps(sim):
    found = []
    for number in range(1, len(sim.issue)):
        gap = sim.issue[number] - sim.issue[number - 1] - sim.descriptors[number - 1].k
        if gap:
            found.append((number, gap, sim.waits[number]))
    return found


def port_figures(seed=1, cycles=20000):
    """Access times over clock phases, with random idle time between descriptors."""
    rng = random.Random(seed)
    durations = {}
    per_descriptor = []
    for phase in [0.1 + 0.4 * index for index in range(18)]:
        port = RegisterPort()
        state = {"idle": 0, "high": False}

        def next_access():
            if state["high"]:
                state["high"] = False
                return Access("desc_high", lambda: None)
            if state["idle"]:
                state["idle"] -= 1
                return None
            state["idle"] = rng.randrange(4)
            state["high"] = True
            return Access("desc_low", lambda: None)

        cfg_edge = 0
        for cycle in range(cycles):
            while cfg_edge * CFG_NS < cycle * CLK_NS + phase:
                port.cfg_edge(cfg_edge * CFG_NS, next_access)
                cfg_edge += 1
            port.clk_edge()
        for kind, begin, end in port.log:
            durations.setdefault(kind, []).append(end - begin)
        for low, high in zip(port.log, port.log[1:]):
            if low[0] == "desc_low" and high[0] == "desc_high":
                per_descriptor.append(high[2] - low[1])
    return durations, per_descriptor


def line(label, values, unit):
    return (f"  {label:<22} {min(values) / unit:6.1f} {mean(values) / unit:6.1f} "
            f"{max(values) / unit:6.1f}")


def main():
    failed = []
    packets, descriptors = workload_plan()
    passes = len(descriptors)
    print(f"workload: K = {PASS_K}, {BLOCKS * BLOCKS} passes per bank pair, {passes} passes, "
          f"{len(PHASES)} clock phases")
    print(f"  assumed latency: first beat {first_beat(PASS_K)} cycles after issue, "
          f"bank loaded {LOAD_LATENCY} cycles after its last beat")

    main_sims = run_plan((packets, descriptors), "poll")
    for sim in main_sims:
        bank_waits = [(number, waits) for number, _, waits in gaps(sim)
                      if set(waits) & {"act bank", "wgt bank", "load latency"}]
        if bank_waits:
            failed.append(f"passes wait for loads, first {bank_waits[:3]}")
            break

    sim = main_sims[0]
    act_cycles = sim.packet_done[0] - sim.packet_start[0] + 1
    wgt_cycles = sim.packet_done[1] - sim.packet_start[1] + 1
    print(f"  loads: activation bank {act_cycles} cycles, weight bank {wgt_cycles} cycles, "
          f"{act_cycles + wgt_cycles} per bank pair against {BLOCKS * BLOCKS * PASS_K} "
          f"cycles of passes")
    slack = []
    for group in range(1, GROUPS):
        loaded = max(sim.packet_done[2 * group], sim.packet_done[2 * group + 1]) + LOAD_LATENCY
        slack.append(sim.issue[BLOCKS * BLOCKS * group] - loaded)
    print(f"  first pass issues at cycle {sim.issue[0]} after the first bank pair loads")
    print(f"  bank pair ready ahead of its first pass by {min(slack)} cycles at least "
          f"(groups 1 to {GROUPS - 1}: {slack})")
    reload_wait = [sim.packet_start[2 * group] - sim.packet_done[2 * group - 1] - 1
                   for group in range(2, GROUPS)]
    print(f"  reload packets held with tready low for {reload_wait} cycles")
    margin = capture_offset(PASS_K) + 14 - (first_beat(PASS_K) - OUT_LATENCY + 31 - PASS_K)
    print(f"  output takes {m.BEATS_PER_PACKET} of every {PASS_K} cycles; its last read comes "
          f"{margin} cycles before the next pass's first partial-sum read")

    figures = {}
    for throttle in ("poll", "packets", "ideal"):
        sims = main_sims if throttle == "poll" else run_plan((packets, descriptors), throttle)
        whole = min(macs_per_cycle(s, 0, passes - 1) for s in sims)
        window = min(worst_window(s, 16) for s in sims)
        stalls = sum(len(gaps(s)) for s in sims)
        figures[throttle] = (whole, window, stalls)
    print(f"  {'descriptor supply':<38} {'N':>6} {'worst 16':>9} {'gaps':>5}")
    notes = {"packets": "no more than 4 ahead of packets seen",
             "poll": "STATUS read, then QUEUE_FREE pushes",
             "ideal": "exact queue knowledge"}
    for throttle, (whole, window, stalls) in figures.items():
        print(f"  {notes[throttle]:<38} {whole:6.1f} {window:9.1f} {stalls:5d}")
    whole, window, _ = figures["poll"]
    if whole < GOAL or window < GOAL:
        failed.append(f"macs_per_cycle {whole:.1f} (worst window {window:.1f}) below {GOAL}")

    k32_sims = run_plan(k32_plan(), "poll")
    k32_figure = min(macs_per_cycle(s, 0, len(s.first) - 1) for s in k32_sims)
    reasons = set()
    for s in k32_sims:
        for _, _, waits in gaps(s):
            reasons |= set(waits)
    print(f"k32: {len(k32_plan()[1])} passes back to back, N = {k32_figure:.1f}, "
          f"gaps caused by: {', '.join(sorted(reasons)) or 'none'}")

    durations, per_descriptor = port_figures()
    print(f"register port: cfg_clk {CFG_NS:.0f} ns, clk {CLK_NS} ns   min   mean    max")
    print(line("DESC_LOW (cfg cycles)", durations["desc_low"], CFG_NS))
    print(line("crossing (cfg cycles)", durations["desc_high"], CFG_NS))
    print(line("crossing (clk cycles)", durations["desc_high"], CLK_NS))
    print(line("descriptor (clk cycles)", per_descriptor, CLK_NS))
    need = PASS_K
    print(f"  needed: one descriptor per {need} cycles at K = {need}; "
          f"worst {max(per_descriptor) / CLK_NS:.1f}")
    if max(per_descriptor) / CLK_NS > need:
        failed.append("descriptor rate below one per pass")

    if failed:
        for reason in failed:
            print(f"FAIL {reason}")
        return 1
    print(f"PASS macs_per_cycle {figures['poll'][0]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
