#!/usr/bin/env python3
# =============================================================================
# cycle_model.py : cycle-level write and read scheduling model
# =============================================================================

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field
from itertools import combinations

NUM_BANKS = 4
NUM_WORDS = 128
NUM_PRIORITIES = 8
NUM_READERS = 8
NUM_BUSES = 4
NUM_OWNERS = 64
# cells that a class can take past its held limit while its 64 beats go out
HELD_OVERSHOOT = 72
VISIBILITY_DEPTH = 16
VISIBILITY_POPS = 2

# priority 7 is served first
PRIORITY_ORDER = tuple(range(NUM_PRIORITIES - 1, -1, -1))

MULTICAST_SETS = [sum(1 << r for r in s) for s in combinations(range(NUM_READERS), 3)]

CELLS_LIMIT = 950
COPIES_LIMIT = 2850
LATENCY_LIMIT = 11

# HELD_LIMIT of class 0, one threshold block of four registers per class
HELD_LIMIT_ADDRESS = 0x013

# cycles from the resolve cycle to the read bus registers, the counters and
# the pair allocator
COPY_DELAY = 1
CREDIT_DELAY = 3
RELEASE_DELAY = 2
PAIR_RETURN_DELAY = 3

# cycles without a step or a cell write, while a reader that is not paused waits on a cell
PROGRESS_LIMIT = 1000

PAIR_STEP_RULES = {
    "grant": "per grant, when no reader of the grant is destined for the second half",
    "reader": "per reader, when it is not destined for the second half",
    "none": "none, one cell per read as before the pair step",
}

ADMISSION_RULES = {
    "staging": "staged cell waits for room, admission waits on staging",
    "literal": "counts the staging entry against the bank",
    "leaving": "counts the staging entry, frees the entry written now",
}


def cell_bank(cell):
    return cell >> 8


def pair_first_cell(pair):
    return pair << 1


def popcount(value):
    return bin(value).count("1")


# =============================================================================
# Configuration
# =============================================================================

@dataclass
class Config:
    write_depth: int = 2
    admission: str = "staging"
    classes: int = 2
    xoff: int = 48
    xon: int = 32
    limit: int = 96
    held_limit: int = -1
    obey_xoff: bool = False
    single_priority: int = -1
    offer_interval: int = 1
    load: float = 1.0
    pauses: list = field(default_factory=list)
    seed: int = 1
    priority_count: int = 0
    in_flight: int = 1
    release_precedence: bool = False
    pair_step: str = "grant"
    pair_after_next: bool = False
    reserved_pairs: int = 0
    sub_lists: int = 1
    trace: object = None

    def __post_init__(self):
        # every class at its held limit, and past it by the cells taken while its beats go
        # out, still leaves the cells that the lists keep outside the held counts
        if self.held_limit < 0:
            self.held_limit = ((1024 - self.kept_cells()) // self.classes - HELD_OVERSHOOT) // 8 * 8

    def lists(self):
        return NUM_PRIORITIES * self.sub_lists

    def reserve_depth(self):
        if self.reserved_pairs:
            return self.reserved_pairs
        return 2 if self.pair_after_next else 1

    def kept_cells(self):
        # open and reserved pairs, and the half-0 slot of the pair at the release point
        return self.lists() * (2 * (1 + self.reserve_depth()) + 1)


class VisibilityEntry:
    __slots__ = ("lst", "next", "cell", "written")

    def __init__(self, lst, nxt, cell):
        self.lst = lst
        self.next = nxt
        self.cell = cell
        self.written = False


class Step:
    __slots__ = ("cell", "lst", "squashed")

    def __init__(self, cell, lst, squashed):
        self.cell = cell
        self.lst = lst
        self.squashed = squashed


# =============================================================================
# Model
# =============================================================================

class CycleModel:

    def __init__(self, config):
        self.cfg = config
        self.rng = random.Random(config.seed)
        self.cycle = 0

        # free pairs, one mask of 128 words per bank
        lists = config.lists()
        rows = lists // NUM_BANKS
        self.free_words = [(1 << NUM_WORDS) - 1 for _ in range(NUM_BANKS)]
        self.tail = [0] * lists
        self.reserved = [[] for _ in range(lists)]
        for q in range(lists):
            bank = q % NUM_BANKS
            pairs = [bank * NUM_WORDS + slot * rows + q // NUM_BANKS
                     for slot in range(1 + config.reserve_depth())]
            for pair in pairs:
                self.free_words[bank] &= ~(1 << (pair % NUM_WORDS))
            self.tail[q] = pair_first_cell(pairs[0])
            self.reserved[q] = pairs[1:]
        self.reservations = 0
        self.arrivals = [0] * NUM_PRIORITIES

        # descriptor fields per cell
        self.next = [0] * 1024
        self.after_next = [0] * 1024
        self.bitmap = [0] * 1024
        self.count = [0] * 1024
        self.owner = [0] * 1024
        self.cls = [0] * 1024
        self.accept_cycle = [0] * 1024
        self.data = [0] * 1024
        self.first_copy = [True] * 1024

        # write pipeline
        self.pending = None
        self.write_port = deque()
        self.wr_ready = True
        self.staging = None
        self.write_registers = [deque() for _ in range(NUM_BANKS)]
        self.desc_register = [None] * NUM_BANKS
        self.visibility = deque()
        self.visible_tail = list(self.tail)

        # read pipeline
        self.head = [list(self.tail) for _ in range(NUM_READERS)]
        self.steps = [[deque() for _ in range(NUM_PRIORITIES)] for _ in range(NUM_READERS)]
        self.epoch = [[0] * NUM_PRIORITIES for _ in range(NUM_READERS)]
        self.known_next = [[None] * lists for _ in range(NUM_READERS)]
        self.links = [[{} for _ in range(lists)] for _ in range(NUM_READERS)]
        self.turn = [[0] * NUM_PRIORITIES for _ in range(NUM_READERS)]
        self.passed = [[False] * lists for _ in range(NUM_READERS)]
        self.blocked = [[False] * NUM_PRIORITIES for _ in range(NUM_READERS)]
        self.request = [None] * NUM_READERS
        self.grant = [None] * NUM_BANKS
        self.resolve = [None] * NUM_BANKS
        self.resolve_pair = [False] * NUM_BANKS
        self.round_robin = [0] * NUM_BANKS
        self.bus_rotation = 0
        self.release = list(self.tail)

        # accounting
        classes = config.classes
        self.prio_class = [p % classes for p in range(NUM_PRIORITIES)]
        self.occupancy = [[0] * classes for _ in range(NUM_OWNERS)]
        self.held = [0] * classes
        self.held_over = [False] * classes
        self.xoff = [[False] * classes for _ in range(NUM_OWNERS)]
        self.change = [True] * NUM_OWNERS
        self.beat_pointer = 0
        self.ingress_xoff = [[False] * classes for _ in range(NUM_OWNERS)]
        self.pending_charge = None
        # credits that reached the counters in the last step; the limit flag
        # leaves them out for one more cycle
        self.flag_credits = []
        self.new_credits = []
        self.late_events = deque()

        # statistics
        self.cells_written = 0
        self.copies = 0
        self.latencies = []
        self.max_write_fill = [0] * NUM_BANKS
        self.admission_stalls = {}
        self.progress_cycle = 0

    # -------------------------------------------------------------------------
    # Stimulus
    # -------------------------------------------------------------------------

    def paused(self, reader, lst):
        for start, end, output, mask in self.cfg.pauses:
            if start <= self.cycle < end and output == reader and (mask >> lst) & 1:
                return True
        return False

    def draw_cell(self):
        cfg = self.cfg
        if self.cycle % cfg.offer_interval:
            return None
        if cfg.load < 1.0 and self.rng.random() >= cfg.load:
            return None
        for _ in range(64):
            bitmap = self.rng.choice(MULTICAST_SETS)
            if cfg.single_priority >= 0:
                priority = cfg.single_priority
            elif cfg.priority_count:
                priority = self.rng.randrange(cfg.priority_count)
            else:
                priority = self.rng.randrange(NUM_PRIORITIES)
            owner = self.rng.randrange(NUM_OWNERS)
            if not cfg.obey_xoff or not self.ingress_xoff[owner][self.prio_class[priority]]:
                return (bitmap, priority, owner, self.cycle, self.rng.getrandbits(256))
        return None

    # -------------------------------------------------------------------------
    # One core cycle
    # -------------------------------------------------------------------------

    def step(self):
        cfg = self.cfg
        pause = [[self.paused(r, p) for p in range(NUM_PRIORITIES)] for r in range(NUM_READERS)]
        if cfg.trace:
            levels = sum(1 << (8 * r + p) for r in range(NUM_READERS) for p in range(NUM_PRIORITIES) if pause[r][p])
            if self.cycle == 0 or levels != self.pause_levels:
                cfg.trace.write(f"TRACE {self.cycle} PAUSE {levels:016x}\n")
            self.pause_levels = levels

        # the second half of a pair is read with the first when it was visible before the read
        read_pair = [grant is not None and not grant[0] & 1 and self.visible_tail[grant[1]] != grant[0] + 1
                     for grant in self.grant]

        # requests, registered for the arbiter of the next cycle
        new_request = [None] * NUM_READERS
        for r in range(NUM_READERS):
            candidates = [self.next_request(r, p) for p in range(NUM_PRIORITIES)]
            choice = None
            for p in PRIORITY_ORDER:
                if candidates[p] is not None and not pause[r][p]:
                    choice = (p, False)
                    break
            if choice is None:
                for p in PRIORITY_ORDER:
                    if candidates[p] is not None and pause[r][p] and not self.blocked[r][p]:
                        choice = (p, True)
                        break
            if choice is not None:
                p, desc_only = choice
                cell, lst = candidates[p]
                new_request[r] = (r, cell, lst, desc_only, cell == self.release[lst], self.epoch[r][p])
        requests = [[] for _ in range(NUM_BANKS)]
        for request in self.request:
            if request is not None:
                requests[cell_bank(request[1])].append(request)

        # merge and grant
        new_grant = [None] * NUM_BANKS
        for b in range(NUM_BANKS):
            if not requests[b]:
                continue
            if cfg.release_precedence:
                ordered = sorted(requests[b], key=lambda item: (not item[4],
                                                                (item[0] - self.round_robin[b]) % NUM_READERS))
            else:
                ordered = sorted(requests[b], key=lambda item: (item[0] - self.round_robin[b]) % NUM_READERS)
            winner = ordered[0]
            mask = 0
            desc_only = True
            for r, cell, p, only, _, _ in requests[b]:
                if cell == winner[1]:
                    mask |= 1 << r
                    desc_only = desc_only and only
            new_grant[b] = (winner[1], winner[2], mask, desc_only)
            self.round_robin[b] = (winner[0] + 1) % NUM_READERS

        # visibility in arrival order, from the cycle the descriptor-done tag is presented
        visibility_fill = len(self.visibility)
        done = [entry for b, entry in enumerate(self.desc_register)
                if entry is not None and not self.writes_back(b)]
        for _ in range(VISIBILITY_POPS):
            if self.visibility and (self.visibility[0].written or any(self.visibility[0] is entry for entry in done)):
                entry = self.visibility.popleft()
                self.visible_tail[entry.lst] = entry.next
            else:
                break

        # pair reservation
        reserve_list = None
        for q in range(cfg.lists()):
            if len(self.reserved[q]) < cfg.reserve_depth():
                reserve_list = q
                break
        reserve_pair = None
        if reserve_list is not None:
            for offset in range(NUM_BANKS):
                bank = (self.reservations + offset) % NUM_BANKS
                words = self.free_words[bank]
                if words:
                    word = (words & -words).bit_length() - 1
                    reserve_pair = bank * NUM_WORDS + word
                    break

        # admission
        admitted = None
        if self.write_port:
            bitmap, priority, owner, accepted, data = self.write_port[0]
            lst = priority * cfg.sub_lists + self.arrivals[priority] % cfg.sub_lists
            klass = self.prio_class[priority]
            cell = self.tail[lst]
            bank = cell_bank(cell)
            if cfg.admission == "staging":
                room = self.staging is None or self.staging_moves()
            else:
                fill = len(self.write_registers[bank])
                if self.staging is not None and cell_bank(self.staging[0]) == bank:
                    fill += 1
                if cfg.admission == "leaving" and self.bank_writes(bank):
                    fill -= 1
                room = fill < cfg.write_depth
            occupancy = self.occupancy[owner][klass] + self.flag_credits.count((owner, klass))
            if self.pending_charge == (owner, klass):
                occupancy += 1
            reason = None
            if bitmap == 0:
                self.write_port.popleft()
            elif occupancy >= cfg.limit:
                reason = "limit"
            elif len(self.reserved[lst]) < self.pairs_needed(cell):
                reason = "reserved pair"
            elif not room:
                reason = "write registers"
            elif visibility_fill >= VISIBILITY_DEPTH:
                reason = "visibility"
            else:
                self.write_port.popleft()
                self.arrivals[priority] += 1
                if cell & 1:
                    nxt = pair_first_cell(self.reserved[lst].pop(0))
                else:
                    nxt = cell + 1
                    if cfg.pair_after_next:
                        self.after_next[cell] = pair_first_cell(self.reserved[lst][1])
                self.tail[lst] = nxt
                self.next[cell] = nxt
                self.bitmap[cell] = bitmap
                self.count[cell] = popcount(bitmap)
                self.owner[cell] = owner
                self.cls[cell] = klass
                self.accept_cycle[cell] = accepted
                self.data[cell] = data
                self.first_copy[cell] = True
                entry = VisibilityEntry(lst, nxt, cell)
                self.visibility.append(entry)
                admitted = (cell, entry)
            if reason:
                self.admission_stalls[reason] = self.admission_stalls.get(reason, 0) + 1

        if reserve_pair is not None:
            self.reserved[reserve_list].append(reserve_pair)
            self.free_words[reserve_pair // NUM_WORDS] &= ~(1 << (reserve_pair % NUM_WORDS))
            self.reservations += 1

        # charges and credits reach the counters late
        if self.pending_charge is not None:
            self.charge(*self.pending_charge)
            self.pending_charge = None
        while self.late_events and self.late_events[0][0] <= self.cycle:
            _, action, arguments = self.late_events.popleft()
            action(*arguments)
        if admitted is not None:
            self.pending_charge = (self.owner[admitted[0]], self.cls[admitted[0]])

        # resolve, buses in rotating bank order over the banks that read a cell
        sent_total = 0
        paired = [False] * NUM_BANKS
        candidates_through = 0
        first = True
        fits = True
        for offset in range(NUM_BANKS):
            b = (self.bus_rotation + offset) % NUM_BANKS
            if self.resolve[b] is None:
                continue
            cell, lst, mask, desc_only = self.resolve[b]
            priority = lst // cfg.sub_lists
            mask = self.live_mask(cell, lst, mask)
            bitmap = self.bitmap[cell]
            destined = mask & bitmap
            wanted = 0
            if not desc_only:
                for r in range(NUM_READERS):
                    if (destined >> r) & 1 and not pause[r][priority]:
                        wanted |= 1 << r
            got = 0
            if not desc_only:
                candidates_through += popcount(wanted)
                # only the first reading cell is served in part, and no cell after one that does not fit
                if first:
                    for r in range(NUM_READERS):
                        if (wanted >> r) & 1 and popcount(got) < NUM_BUSES:
                            got |= 1 << r
                elif fits and candidates_through <= NUM_BUSES:
                    got = wanted
                else:
                    fits = False
                first = False

            nxt = cell + 1 if not (cell & 1) else self.next[cell]
            pair = self.resolve_pair[b]
            skip = 0
            if cfg.pair_step != "none" and pair:
                skip = ~self.bitmap[cell + 1]
                if cfg.pair_step == "grant" and mask & self.bitmap[cell + 1]:
                    skip = 0
            for r in range(NUM_READERS):
                if not (mask >> r) & 1:
                    continue
                self.known_next[r][lst] = (cell + 1, self.next[cell + 1]) if pair else None
                if not (destined >> r) & 1 or (got >> r) & 1:
                    if (skip >> r) & 1:
                        self.head[r][lst] = self.next[cell + 1]
                        self.progress_cycle = self.cycle
                        paired[b] = True
                        # a sub-list skips the turn of the passed half-1 cell, where one list squashes
                        if cfg.sub_lists > 1:
                            self.passed[r][lst] = True
                        else:
                            self.squash(r, priority)
                    else:
                        self.head[r][lst] = nxt
                        self.progress_cycle = self.cycle
                    if cfg.sub_lists > 1:
                        self.move_turn(r, lst)
                else:
                    self.squash(r, priority)
                    if pause[r][priority]:
                        self.blocked[r][priority] = True
                if cfg.pair_after_next:
                    self.learn(r, lst, cell, pair)

            sent = popcount(got)
            if sent and cfg.trace:
                for r in range(NUM_READERS):
                    if (got >> r) & 1:
                        bus = sent_total + popcount(got & ((1 << r) - 1))
                        cfg.trace.write(f"TRACE {self.cycle + COPY_DELAY} COPY {bus} {r} {priority} "
                                        f"{self.data[cell]:064x}\n")
            sent_total += sent
            if sent:
                self.copies += sent
                if self.first_copy[cell]:
                    self.first_copy[cell] = False
                    self.latencies.append(self.cycle + COPY_DELAY - self.accept_cycle[cell])
            if not desc_only:
                self.count[cell] -= sent
                if self.count[cell] == 0 and sent:
                    self.late_events.append((self.cycle + CREDIT_DELAY, self.credit,
                                             (self.owner[cell], self.cls[cell])))
        for b in range(NUM_BANKS):
            if self.resolve[b] is None:
                continue
            cell, lst, mask, desc_only = self.resolve[b]
            if cell == self.release[lst] and all(self.head[r][lst] != cell for r in range(NUM_READERS)):
                if self.count[cell] != 0:
                    raise AssertionError(f"cycle {self.cycle}: cell {cell} released with copies left")
                self.release[lst] = cell + 1 if not (cell & 1) else self.next[cell]
                self.late_events.append((self.cycle + RELEASE_DELAY, self.release_cell, (cell,)))
                if cell & 1:
                    self.late_events.append((self.cycle + PAIR_RETURN_DELAY, self.return_pair, (cell,)))

                # pair release, unless a head still stands on the half-1 cell
                second = cell + 1
                if paired[b] and all(self.head[r][lst] != second for r in range(NUM_READERS)):
                    if self.count[second] != 0:
                        raise AssertionError(f"cycle {self.cycle}: cell {second} released with copies left")
                    self.release[lst] = self.next[second]
                    self.late_events.append((self.cycle + RELEASE_DELAY, self.release_cell, (second,)))
                    self.late_events.append((self.cycle + PAIR_RETURN_DELAY, self.return_pair, (second,)))
        # one extra step every fourth cycle, as in the RTL
        self.bus_rotation = (self.bus_rotation + (2 if self.cycle % 4 == 3 else 1)) % NUM_BANKS

        # bank writes, a read always wins
        moves = self.staging is not None and self.staging_moves()
        if self.staging is not None and not moves and cfg.admission != "staging":
            raise AssertionError(f"cycle {self.cycle}: staged cell finds its bank write registers full")
        for b in range(NUM_BANKS):
            # a count write-back takes the descriptor port, and a new half waits
            if self.desc_register[b] is not None and not self.writes_back(b):
                self.desc_register[b].written = True
                self.desc_register[b] = None
            if self.bank_writes(b):
                if self.desc_register[b] is not None:
                    raise AssertionError(f"cycle {self.cycle}: bank {b} descriptor write register overrun")
                self.desc_register[b] = self.write_registers[b].popleft()
                self.cells_written += 1
                self.progress_cycle = self.cycle
        if moves:
            bank = cell_bank(self.staging[0])
            self.write_registers[bank].append(self.staging[1])
            if len(self.write_registers[bank]) > cfg.write_depth:
                raise AssertionError(f"cycle {self.cycle}: bank {bank} write registers overflow")
            self.staging = None
        if admitted is not None:
            if self.staging is not None:
                raise AssertionError(f"cycle {self.cycle}: cell admitted over an occupied staging register")
            self.staging = admitted
        for b in range(NUM_BANKS):
            fill = len(self.write_registers[b])
            if self.staging is not None and cell_bank(self.staging[0]) == b:
                fill += 1
            self.max_write_fill[b] = max(self.max_write_fill[b], fill)

        # acceptance
        if self.pending is None:
            self.pending = self.draw_cell()
        if self.pending is not None and self.wr_ready:
            if cfg.trace:
                bitmap, priority, owner, _, data = self.pending
                header = bitmap | priority << 8 | owner << 11
                cfg.trace.write(f"TRACE {self.cycle} ACCEPT {header:08x} {data:064x}\n")
            self.write_port.append(self.pending)
            self.pending = None
        self.wr_ready = len(self.write_port) < 2

        # pause request beat
        for offset in range(NUM_OWNERS):
            owner = (self.beat_pointer + offset) % NUM_OWNERS
            if self.change[owner]:
                self.change[owner] = False
                self.ingress_xoff[owner] = list(self.xoff[owner])
                if cfg.trace:
                    bits = sum(1 << c for c in range(cfg.classes) if self.xoff[owner][c])
                    cfg.trace.write(f"TRACE {self.cycle} BEAT {owner} {bits:x}\n")
                self.beat_pointer = (owner + 1) % NUM_OWNERS
                break

        # in-flight steps, a request that is not granted leaves them
        for request in self.request:
            if request is None:
                continue
            r, cell, lst = request[:3]
            p = lst // cfg.sub_lists
            grant = new_grant[cell_bank(cell)]
            if grant is None or grant[0] != cell:
                step = self.steps[r][p].pop()
                if step.cell != cell:
                    raise AssertionError(f"cycle {self.cycle}: reader {r} loses a step that it did not request")
                if not step.squashed:
                    self.epoch[r][p] += 1
        for request in new_request:
            if request is not None:
                r, cell, lst, _, _, epoch = request
                p = lst // cfg.sub_lists
                self.steps[r][p].append(Step(cell, lst, epoch != self.epoch[r][p]))
        self.resolve = self.grant
        self.resolve_pair = read_pair
        self.grant = new_grant
        self.request = new_request

        for r in range(NUM_READERS):
            for p in range(NUM_PRIORITIES):
                if not pause[r][p]:
                    self.blocked[r][p] = False

        self.flag_credits = self.new_credits
        self.new_credits = []
        if self.cycle - self.progress_cycle > PROGRESS_LIMIT:
            if self.reader_waits(pause):
                raise AssertionError(f"cycle {self.cycle}: no step and no cell write for {PROGRESS_LIMIT} cycles")
            self.progress_cycle = self.cycle
        self.cycle += 1

    def next_request(self, r, p):
        if self.cfg.sub_lists > 1:
            return self.next_sub_list_request(r, p)
        steps = self.steps[r][p]
        if len(steps) >= self.cfg.in_flight:
            return None
        last = None
        for step in steps:
            if not step.squashed:
                last = step.cell
        if last is None:
            cell = self.head[r][p]
        elif not last & 1:
            cell = last + 1
        elif self.cfg.pair_after_next:
            cell = self.links[r][p].get(last)
            if cell is None:
                return None
        elif self.known_next[r][p] is not None and self.known_next[r][p][0] == last:
            cell = self.known_next[r][p][1]
        else:
            return None
        return None if cell == self.visible_tail[p] else (cell, p)

    def sub_list_order(self, r, p):
        # a sub-list whose head a pair step moved a round ahead is skipped once
        count = self.cfg.sub_lists
        order = [(self.turn[r][p] + i) % count for i in range(count)]
        return [s for s in order if not self.passed[r][p * count + s]]

    def next_sub_list_request(self, r, p):
        steps = self.steps[r][p]
        live = sum(1 for step in steps if not step.squashed)
        order = self.sub_list_order(r, p)
        if live >= len(order):
            return None
        lst = p * self.cfg.sub_lists + order[live]
        if any(step.lst == lst for step in steps):
            return None
        cell = self.head[r][lst]
        return None if cell == self.visible_tail[lst] else (cell, lst)

    def move_turn(self, r, lst):
        count = self.cfg.sub_lists
        p = lst // count
        if self.turn[r][p] != lst % count:
            raise AssertionError(f"cycle {self.cycle}: reader {r} steps sub-list {lst} out of turn")
        turn = (lst % count + 1) % count
        while self.passed[r][p * count + turn]:
            self.passed[r][p * count + turn] = False
            turn = (turn + 1) % count
        self.turn[r][p] = turn

    def learn(self, r, lst, cell, pair):
        # The word read gives the next pair of its half-1 cell once that half is written, and
        # the half-0 next field gives the pair after it. Links off the chain from the head are
        # dropped, so that a pair that leaves the list and returns to it is never followed.
        links = self.links[r][lst]
        second = cell | 1
        if cell & 1 or pair:
            links[second] = self.next[second]
        if second in links:
            links[links[second] + 1] = self.after_next[cell & ~1]
        kept = {}
        key = self.head[r][lst] | 1
        while key in links and len(kept) < 2:
            kept[key] = links[key]
            key = links[key] + 1
        self.links[r][lst] = kept

    def reader_waits(self, pause):
        return any(self.head[r][q] != self.visible_tail[q] and not pause[r][q // self.cfg.sub_lists]
                   for r in range(NUM_READERS) for q in range(self.cfg.lists()))

    def pairs_needed(self, cell):
        if cell & 1:
            return 1
        return 2 if self.cfg.pair_after_next else 0

    def live_mask(self, cell, lst, mask):
        # Later steps of a priority are squashed once an earlier one does not land as predicted,
        # and a squashed reader takes no copy and no step.
        live = mask
        p = lst // self.cfg.sub_lists
        for r in range(NUM_READERS):
            if (mask >> r) & 1:
                step = self.steps[r][p].popleft()
                if step.cell != cell:
                    raise AssertionError(f"cycle {self.cycle}: reader {r} resolves cell {cell} out of order")
                if step.squashed:
                    live &= ~(1 << r)
                elif self.head[r][lst] != cell:
                    raise AssertionError(f"cycle {self.cycle}: reader {r} steps from cell {cell} off its head")
        return live

    def squash(self, r, p):
        for step in self.steps[r][p]:
            step.squashed = True
        self.epoch[r][p] += 1

    def writes_back(self, bank):
        # the cell bank is read, and the count written back, in the resolve cycle
        return self.resolve[bank] is not None and not self.resolve[bank][3]

    def bank_writes(self, bank):
        return not self.writes_back(bank) and bool(self.write_registers[bank])

    def staging_moves(self):
        bank = cell_bank(self.staging[0])
        return len(self.write_registers[bank]) - self.bank_writes(bank) < self.cfg.write_depth

    # -------------------------------------------------------------------------
    # Accounting
    # -------------------------------------------------------------------------

    def release_cell(self, cell):
        self.held[self.cls[cell]] -= 1
        self.held_changed(self.cls[cell])

    def return_pair(self, cell):
        self.free_words[cell_bank(cell)] |= 1 << ((cell >> 1) % NUM_WORDS)

    def charge(self, owner, klass):
        self.occupancy[owner][klass] += 1
        self.held[klass] += 1
        self.held_changed(klass)
        self.update_xoff(owner, klass)

    def credit(self, owner, klass):
        self.occupancy[owner][klass] -= 1
        self.new_credits.append((owner, klass))
        self.update_xoff(owner, klass)

    def held_changed(self, klass):
        over = self.held[klass] >= self.cfg.held_limit
        if over != self.held_over[klass]:
            self.held_over[klass] = over
            for owner in range(NUM_OWNERS):
                self.update_xoff(owner, klass)

    def update_xoff(self, owner, klass):
        cfg = self.cfg
        occupancy = self.occupancy[owner][klass]
        state = self.xoff[owner][klass]
        if occupancy >= cfg.xoff or self.held_over[klass]:
            state = True
        elif occupancy <= cfg.xon:
            state = False
        if state != self.xoff[owner][klass]:
            self.xoff[owner][klass] = state
            self.change[owner] = True

    # -------------------------------------------------------------------------
    # Measurement
    # -------------------------------------------------------------------------

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def window(self, cycles):
        cells, copies = self.cells_written, self.copies
        self.run(cycles)
        scale = 1000.0 / cycles
        return (self.cells_written - cells) * scale, (self.copies - copies) * scale

    def store_fill(self):
        return sum(self.held)


# =============================================================================
# Scenarios
# =============================================================================

def workload(config, warmup, cycles):
    model = CycleModel(config)
    model.run(warmup)
    cells, copies = model.window(cycles)
    return model, cells, copies


def latency(config):
    config.offer_interval = 97
    model = CycleModel(config)
    model.run(97 * 200)
    return min(model.latencies), max(model.latencies)


class TraceLines(list):
    def __bool__(self):
        return True

    def write(self, line):
        self.append(line)


def write_trace(trace, cycles, depth, admission, fixes):
    # Copies are stamped with the cycle of their bus beat, ahead of the cycle
    # being modelled, so the lines are put in cycle order before writing.
    lines = TraceLines()
    config = Config(write_depth=depth, admission=admission, obey_xoff=True, trace=lines,
                    pauses=[(cycles // 4, cycles // 2, 2, 0x20), (cycles // 3, cycles + 4000, 5, 0x01)],
                    **fixes)
    model = CycleModel(config)

    # a held limit below the reset value is written first, as the bench would set it
    if config.held_limit != Config(classes=config.classes).held_limit:
        for klass in range(config.classes):
            address = HELD_LIMIT_ADDRESS + 4 * klass
            lines.write(f"TRACE 0 REG W {address:03x} {config.held_limit:08x}\n")

    model.run(cycles)
    config.load = 0.0
    model.run(4000)
    lines.sort(key=lambda line: int(line.split()[1]))
    trace.writelines(lines)


def report_workload(label, config, warmup, cycles, seeds):
    results = []
    for seed in seeds:
        config.seed = seed
        model, cells, copies = workload(config, warmup, cycles)
        results.append((cells, copies, model))
    cells = min(item[0] for item in results)
    copies = min(item[1] for item in results)
    fill = max(max(item[2].max_write_fill) for item in results)
    stalls = sum(sum(item[2].admission_stalls.values()) for item in results)
    total = len(results) * (warmup + cycles)
    print(f"{label:<40} {cells:7.1f} {copies:8.1f} {fill:6d} {100.0 * stalls / total:7.1f}")
    return cells, copies


def report_window(model, label, cycles):
    cells, copies = model.window(cycles)
    print(f"{label:<40} {cells:7.1f} {copies:8.1f} {model.store_fill():6d}")


def main():
    parser = argparse.ArgumentParser(description="Cycle-level scheduling model of the cell buffer")
    parser.add_argument("--cycles", type=int, default=10000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--write-depth", type=int, default=2)
    parser.add_argument("--admission", choices=sorted(ADMISSION_RULES), default="staging",
                        help="write-register room check at admission")
    parser.add_argument("--single-priority", action="store_true",
                        help="hold single-priority traffic to the limits")
    parser.add_argument("--sweep", action="store_true", help="add the write-register depth table")
    parser.add_argument("--trace", metavar="FILE", help="write a testbench-format trace of a paused run and stop")
    parser.add_argument("--in-flight", type=int, choices=(1, 2, 3, 4), default=1,
                        help="steps of one list that a reader may have in flight")
    parser.add_argument("--release-precedence", action="store_true",
                        help="a request for the release pointer of its list wins its bank")
    parser.add_argument("--pair-step", choices=sorted(PAIR_STEP_RULES), default="grant",
                        help="when one descriptor read steps both halves of a pair; none for the RTL"
                        " before the pair step")
    parser.add_argument("--pair-after-next", action="store_true",
                        help="two reserved pairs per list, the half-0 next field names the pair after next")
    parser.add_argument("--reserved-pairs", type=int, choices=(1, 2, 3), default=0,
                        help="reserved pairs per list, by default 1, or 2 with --pair-after-next")
    parser.add_argument("--sub-lists", type=int, choices=(1, 2, 4), default=1,
                        help="independent lists per priority, taken in turn with one step of each in flight")
    parser.add_argument("--two-priorities", action="store_true", help="add uniform multicast on priorities 0 and 1")
    parser.add_argument("--pause-seeds", type=int, default=1, help="seeds of the long-pause run")
    args = parser.parse_args()
    if args.sub_lists > 1 and (args.in_flight > 1 or args.pair_after_next):
        parser.error("--sub-lists sets the steps in flight itself")
    if args.pair_after_next and args.reserved_pairs == 1:
        parser.error("--pair-after-next needs two reserved pairs or more")
    fixes = {"in_flight": args.in_flight, "release_precedence": args.release_precedence,
             "pair_step": args.pair_step, "pair_after_next": args.pair_after_next,
             "reserved_pairs": args.reserved_pairs, "sub_lists": args.sub_lists}
    if args.trace:
        with open(args.trace, "w") as trace:
            write_trace(trace, args.cycles, args.write_depth, args.admission, fixes)
        return 0
    seeds = range(1, args.seeds + 1)

    def base(**changes):
        config = Config(write_depth=args.write_depth, admission=args.admission, **fixes)
        for key, value in changes.items():
            setattr(config, key, value)
        return config

    print(f"write registers: depth {args.write_depth}, admission {args.admission}"
          f" ({ADMISSION_RULES[args.admission]})")
    if args.sub_lists > 1:
        names = [f"{args.sub_lists} sub-lists per priority, one step of each in flight"]
    else:
        names = [f"{args.in_flight} steps in flight per list"]
    if args.pair_after_next:
        names.append("half-0 next field names the pair after next")
    if args.reserved_pairs:
        names.append(f"{args.reserved_pairs} reserved pairs per list")
    if args.release_precedence:
        names.append("release-pointer precedence")
    names.append(f"pair step {PAIR_STEP_RULES[args.pair_step]}")
    print("read side: " + ", ".join(names))
    store = base()
    if store.kept_cells() != Config().kept_cells():
        print(f"store: {store.kept_cells()} cells kept outside the held counts, held limit {store.held_limit} per class")

    # ------------------------------------------------------------------------
    # Sustained rate
    # ------------------------------------------------------------------------
    print(f"{'run (lowest of ' + str(args.seeds) + ' seeds)':<40} {'cells':>7} {'copies':>8} {'fill':>6}"
          f" {'stall %':>7}")
    checked = base(single_priority=0) if args.single_priority else base()
    checked_cells, checked_copies = report_workload("uniform multicast", checked, args.warmup,
                                                    args.cycles, seeds)
    report_workload("uniform multicast, ingress obeys XOFF", base(obey_xoff=True), args.warmup,
                    args.cycles, seeds)
    report_workload("single priority", base(single_priority=0), args.warmup, args.cycles, seeds)
    if args.two_priorities:
        report_workload("two priorities", base(priority_count=2), args.warmup, args.cycles, seeds)

    # ------------------------------------------------------------------------
    # Latency
    # ------------------------------------------------------------------------
    low, high = latency(base())
    print(f"first copy without contention: {low} to {high} cycles from the acceptance edge"
          " to the edge that loads the read bus register")

    # ------------------------------------------------------------------------
    # Long pause of one output
    # ------------------------------------------------------------------------
    print(f"{'output 0 paused, ingress obeys XOFF':<40} {'cells':>7} {'copies':>8} {'held':>6}")
    for seed in range(1, args.pause_seeds + 1):
        suffix = f", seed {seed}" if args.pause_seeds > 1 else ""
        model = CycleModel(base(obey_xoff=True, pauses=[(2000, 22000, 0, 0xFF)], seed=seed))
        model.run(2000)
        report_window(model, "paused, cycles 2000-22000" + suffix, 20000)
        report_window(model, "full load, cycles 22000-42000" + suffix, 20000)
        model.cfg.load = 0.8
        report_window(model, "80% load, cycles 42000-52000" + suffix, 10000)
        model.cfg.load = 1.0
        report_window(model, "full load, cycles 52000-62000" + suffix, 10000)

    # ------------------------------------------------------------------------
    # Write-register depth
    # ------------------------------------------------------------------------
    if args.sweep:
        print(f"{'depth':<40} {'cells':>7} {'copies':>8} {'fill':>6} {'stall %':>7}")
        for depth in (1, 2, 3, 4, 8):
            for admission in ("literal", "leaving", "staging"):
                report_workload(f"{depth}, {admission}", Config(write_depth=depth, admission=admission),
                                args.warmup, args.cycles, seeds)

    failed = []
    if checked_cells < CELLS_LIMIT:
        failed.append(f"cells {checked_cells:.1f} per 1000 cycles, limit {CELLS_LIMIT}")
    if checked_copies < COPIES_LIMIT:
        failed.append(f"copies {checked_copies:.1f} per 1000 cycles, limit {COPIES_LIMIT}")
    if high > LATENCY_LIMIT:
        failed.append(f"first copy after {high} cycles, limit {LATENCY_LIMIT}")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        return 1
    print("PASS rates and latency within the specification's limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
