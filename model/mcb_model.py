#!/usr/bin/env python3
# =============================================================================
# mcb_model.py : transaction-level reference model of the cell buffer
# =============================================================================

from collections import deque

NUM_OUTPUTS = 8
NUM_PRIORITIES = 8
NUM_OWNERS = 64
NUM_PAIRS = 512
RESET_PAIRS = 16
COUNTER_MASK = 0xFFFFFFFF
THRESHOLD_MASK = 0x7FF
WRITE_PORT_DEPTH = 2

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_ID = 0x000
ADDR_CONFIG = 0x001
ADDR_PRIO_CLASS = 0x002
ADDR_STATUS = 0x003
ADDR_THRESHOLDS = 0x010
ADDR_STAT_CELLS = 0x040
ADDR_STAT_COPIES = 0x041
ADDR_STAT_EMPTY = 0x042
ADDR_STAT_STALL = 0x043
ADDR_STAT_BEATS = 0x044
ADDR_HELD = 0x060
ADDR_OCCUPANCY = 0x400

BLOCK_ID = 0x4D434201

THRESHOLD_NAMES = ("xoff", "xon", "limit", "held_limit")
STATISTICS = {
    ADDR_STAT_CELLS: "cells",
    ADDR_STAT_COPIES: "copies",
    ADDR_STAT_EMPTY: "empty",
    ADDR_STAT_STALL: "stall",
    ADDR_STAT_BEATS: "beats",
}


def default_held_limit(classes):
    return ((1024 - 40) // classes - 72) // 8 * 8


def decode_header(header):
    bitmap = header & 0xFF
    priority = (header >> 8) & 0x7
    owner = (header >> 11) & 0x3F
    return bitmap, priority, owner


class Cell:
    __slots__ = ("sequence", "bitmap", "priority", "owner", "klass", "half", "data", "remaining", "pending")

    def __init__(self, sequence, bitmap, priority, owner, data):
        self.sequence = sequence
        self.bitmap = bitmap
        self.priority = priority
        self.owner = owner
        self.klass = None
        self.half = None
        self.data = data
        self.remaining = bin(bitmap).count("1")
        self.pending = bitmap


class BufferModel:

    def __init__(self, classes=2):
        if not 2 <= classes <= 6:
            raise ValueError(f"class count {classes} outside 2 to 6")
        self.classes = classes
        self.reset_core()

    # -------------------------------------------------------------------------
    # Core reset
    # -------------------------------------------------------------------------

    def reset_core(self):
        classes = self.classes
        self.sequence = 0
        self.queues = {(o, p): deque() for o in range(NUM_OUTPUTS) for p in range(NUM_PRIORITIES)}
        self.lists = [deque() for _ in range(NUM_PRIORITIES)]
        self.prio_class = [p % classes for p in range(NUM_PRIORITIES)]
        self.thresholds = {
            "xoff": [48] * classes,
            "xon": [32] * classes,
            "limit": [96] * classes,
            "held_limit": [default_held_limit(classes)] * classes,
        }
        self.occupancy = [[0] * classes for _ in range(NUM_OWNERS)]
        self.statistics = {name: 0 for name in STATISTICS.values()}

        # write port and pairs
        self.waiting = deque()
        self.tail_half = [0] * NUM_PRIORITIES
        self.reserved = [True] * NUM_PRIORITIES
        self.free_pairs = NUM_PAIRS - RESET_PAIRS

    # -------------------------------------------------------------------------
    # Cells and copies
    # -------------------------------------------------------------------------

    def accept(self, header, data):
        """Put a transferred cell into the write port and return it."""
        bitmap, priority, owner = decode_header(header)
        cell = Cell(self.sequence, bitmap, priority, owner, data)
        self.sequence += 1
        self.waiting.append(cell)
        return cell

    def admissible(self, cell):
        if not cell.bitmap:
            return True
        klass = self.prio_class[cell.priority]
        if self.occupancy[cell.owner][klass] >= self.thresholds["limit"][klass]:
            return False
        return self.tail_half[cell.priority] == 0 or self.reserved[cell.priority]

    def admit(self):
        """Take cells from the write port in order while admission allows, and return them."""
        taken = []
        while self.waiting and self.admissible(self.waiting[0]):
            cell = self.waiting.popleft()
            taken.append(cell)
            if not cell.bitmap:
                self.count("empty")
                continue

            # charge
            cell.klass = self.prio_class[cell.priority]
            self.occupancy[cell.owner][cell.klass] += 1
            self.count("cells")

            # tail slot
            priority = cell.priority
            cell.half = self.tail_half[priority]
            self.tail_half[priority] ^= 1
            if cell.half:
                self.reserved[priority] = False
                self.reserve_pairs()

            for output in range(NUM_OUTPUTS):
                if (cell.bitmap >> output) & 1:
                    self.queues[(output, priority)].append(cell)
            self.lists[priority].append(cell)
        return taken

    def reserve_pairs(self):
        for priority in range(NUM_PRIORITIES):
            if self.free_pairs and not self.reserved[priority]:
                self.reserved[priority] = True
                self.free_pairs -= 1

    def expected_copy(self, output, priority):
        queue = self.queues[(output, priority)]
        return queue[0] if queue else None

    def send_copy(self, output, priority):
        """Retire the oldest copy owed to one output and priority, and return its cell."""
        cell = self.queues[(output, priority)].popleft()
        cell.pending &= ~(1 << output)
        cell.remaining -= 1
        if cell.remaining == 0:
            self.occupancy[cell.owner][cell.klass] -= 1
        self.count("copies")

        # release in list order once every reader has passed
        cells = self.lists[priority]
        while cells and not cells[0].pending:
            if cells.popleft().half:
                self.free_pairs += 1
        self.reserve_pairs()
        return cell

    def outstanding(self):
        return {key: len(queue) for key, queue in self.queues.items() if queue}

    def count(self, name, amount=1):
        self.statistics[name] = (self.statistics[name] + amount) & COUNTER_MASK

    # -------------------------------------------------------------------------
    # Held cells and XOFF state once traffic has settled
    # -------------------------------------------------------------------------

    def settled_held(self):
        """Cells held per class, from the oldest cell that a reader still stands on."""
        held = [0] * self.classes
        for cells in self.lists:
            for cell in cells:
                held[cell.klass] += 1
        return held

    def settled_xoff(self):
        """XOFF state per owner and class, or None where the hysteresis leaves it open."""
        held = self.settled_held()
        state = {}
        for owner in range(NUM_OWNERS):
            for klass in range(self.classes):
                occupancy = self.occupancy[owner][klass]
                held_over = held[klass] >= self.thresholds["held_limit"][klass]
                if occupancy >= self.thresholds["xoff"][klass] or held_over:
                    state[(owner, klass)] = 1
                elif occupancy <= self.thresholds["xon"][klass]:
                    state[(owner, klass)] = 0
                else:
                    state[(owner, klass)] = None
        return state

    def settled_free_pairs(self):
        return self.free_pairs

    # -------------------------------------------------------------------------
    # Register map
    # -------------------------------------------------------------------------

    def register_write(self, address, data):
        data &= COUNTER_MASK
        if address == ADDR_PRIO_CLASS:
            for priority in range(NUM_PRIORITIES):
                field = (data >> (3 * priority)) & 0x7
                self.prio_class[priority] = min(field, self.classes - 1)
        elif ADDR_THRESHOLDS <= address < ADDR_THRESHOLDS + 4 * self.classes:
            klass, index = divmod(address - ADDR_THRESHOLDS, 4)
            self.thresholds[THRESHOLD_NAMES[index]][klass] = data & THRESHOLD_MASK
        elif address in STATISTICS:
            self.statistics[STATISTICS[address]] = data

    def register_kind(self, address):
        """Kind of register, which tells when its value can be checked."""
        if address in (ADDR_ID, ADDR_CONFIG, ADDR_PRIO_CLASS):
            return "static"
        if ADDR_THRESHOLDS <= address < ADDR_THRESHOLDS + 4 * self.classes:
            return "static"
        if address in STATISTICS:
            return "statistic"
        if address == ADDR_STATUS:
            return "settled"
        if ADDR_HELD <= address < ADDR_HELD + self.classes:
            return "settled"
        if ADDR_OCCUPANCY <= address < ADDR_OCCUPANCY + 8 * NUM_OWNERS:
            return "settled" if (address - ADDR_OCCUPANCY) % 8 < self.classes else "unused"
        return "unused"

    def register_read(self, address):
        """Value of a static or unused register, or of a settled one once traffic has settled."""
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_CONFIG:
            return self.classes
        if address == ADDR_PRIO_CLASS:
            return sum(self.prio_class[p] << (3 * p) for p in range(NUM_PRIORITIES))
        if ADDR_THRESHOLDS <= address < ADDR_THRESHOLDS + 4 * self.classes:
            klass, index = divmod(address - ADDR_THRESHOLDS, 4)
            return self.thresholds[THRESHOLD_NAMES[index]][klass]
        if address in STATISTICS:
            return self.statistics[STATISTICS[address]]
        if address == ADDR_STATUS:
            return self.settled_free_pairs()
        if ADDR_HELD <= address < ADDR_HELD + self.classes:
            return self.settled_held()[address - ADDR_HELD]
        if ADDR_OCCUPANCY <= address < ADDR_OCCUPANCY + 8 * NUM_OWNERS:
            owner, klass = divmod(address - ADDR_OCCUPANCY, 8)
            return self.occupancy[owner][klass] if klass < self.classes else 0
        return 0
