"""Nampula-DRU reference model"""

from collections import deque, namedtuple

LANES = 4
ITERATIONS = 4
MAX_OUTSTANDING = 2047
ROW_RECORDS = 4
LANE_RESULTS = 4
OUTPUT_WORDS = 21 + 2
DISPARITY_BITS = 12
DEPTH_BITS = 16

WAIT_COLOR = "WAIT_COLOR"
WAIT_DEPTH = "WAIT_DEPTH"
WAIT_FIRST = "WAIT_FIRST"
RUN = "RUN"

K_LOW, K_HIGH, DISP_MIN, DISP_MAX, WIDTH_M1, SHIFT_DIR = range(6)
RESET_REGISTERS = (0, 0, 0, 4095, 1023, 0)

Setting = namedtuple("Setting", "k disp_min disp_max width direction")
Seed = namedtuple("Seed", "start positions disparities converged candidate final")
OutputRow = namedtuple(
    "OutputRow", "pairing color_frame line depth_frame depth_row width zero depths")


# Converters

def rounded_quotient(k, divisor, quotient_bits):
    if divisor == 0:
        return 0

    # Saturate on the rounded quotient, never on a truncated one.
    limit = 1 << quotient_bits
    if 2 * k + divisor >= 2 * limit * divisor:
        return limit - 1
    return (2 * k + divisor) // (2 * divisor)


def depth_to_disparity(k, z):
    return rounded_quotient(k, z, DISPARITY_BITS)


def disparity_to_depth(k, d):
    return rounded_quotient(k, d, DEPTH_BITS)


# Search

def step(x, d, width, direction):
    sign = -1 if direction else 1
    position = (16 * x + sign * d + 8) >> 4
    return min(max(position, 0), width - 1)


def fit_row(row, width):
    row = list(row[:width])
    return row + [0] * (width - len(row))


def run_seed(row, x, width, start, direction):
    position = step(x, start, width, direction)
    positions = [position]
    disparities = []
    converged = False
    candidate = None

    for _ in range(ITERATIONS):
        disparity = row[position]
        following = step(x, disparity, width, direction)
        if not converged and abs(following - position) <= 1:
            converged = True
            candidate = disparity
        disparities.append(disparity)
        positions.append(following)
        position = following

    return Seed(start, positions, disparities, converged, candidate, disparities[-1])


def pick_winner(seeds):
    candidates = [seed.candidate for seed in seeds if seed.converged]
    if candidates:
        return max(candidates)
    return max(seed.final for seed in seeds)


def search_pixel(row, x, width, disp_min, disp_max, prev, direction):
    row = fit_row(row, width)
    seeds = {
        "min": run_seed(row, x, width, disp_min, direction),
        "max": run_seed(row, x, width, disp_max, direction),
        "prev": run_seed(row, x, width, prev, direction),
    }
    return pick_winner(seeds.values()), seeds


def seed_outcome(row, x, width, start, direction):
    # Repeat run_seed without the trace, because search_row runs it for every pixel.
    sign = -1 if direction else 1
    base = 16 * x + 8
    last = width - 1
    position = min(max((base + sign * start) >> 4, 0), last)
    candidate = None
    for _ in range(ITERATIONS):
        disparity = row[position]
        following = min(max((base + sign * disparity) >> 4, 0), last)
        if candidate is None and -1 <= following - position <= 1:
            candidate = disparity
        position = following
    return candidate, disparity


def search_row(row, width, disp_min, disp_max, direction, lanes=LANES):
    row = fit_row(row, width)
    winners = []
    for x in range(width):
        prev = winners[x - lanes] if x >= lanes else disp_min
        low_candidate, low_final = seed_outcome(row, x, width, disp_min, direction)
        high_candidate, high_final = seed_outcome(row, x, width, disp_max, direction)
        prev_candidate, prev_final = seed_outcome(row, x, width, prev, direction)
        candidates = [candidate for candidate in (low_candidate, high_candidate, prev_candidate)
                      if candidate is not None]
        winners.append(max(candidates) if candidates else max(low_final, high_final, prev_final))
    return winners


# Configuration

def write_register(registers, word):
    number = word >> 12
    if number < len(registers):
        registers[number] = word & 0xFFF


def decode_setting(registers):
    return Setting(
        k=(registers[K_HIGH] << 12) | registers[K_LOW],
        disp_min=registers[DISP_MIN],
        disp_max=registers[DISP_MAX],
        width=(registers[WIDTH_M1] & 0x3FF) + 1,
        direction=registers[SHIFT_DIR] & 1,
    )


# Rows and request slots

class DepthRow:
    def __init__(self, frame, index, setting):
        self.frame = frame
        self.index = index
        self.setting = setting
        self.disparities = []


class RequestSlot:
    def __init__(self, frame, width):
        self.frame = frame
        self.width = width
        self.outstanding = 0
        self.sent = 0
        self.first = True
        self.zero = False


# Block

class DruModel:
    def __init__(self):
        self.words = []
        self.rows = []
        self.pairing = -1
        self.isp_ready = True
        self.reset()

    def reset(self):
        self.registers = list(RESET_REGISTERS)
        self.active = decode_setting(self.registers)
        self.state = WAIT_COLOR
        self.depth_frame = -1
        self.depth_rows = 0
        self.frame_widths = {}
        self.color_frame = -1
        self.slots = []
        self.stored = deque()
        self.open_row = None
        self.records = []
        self.held_searches = 0

    def run(self, events):
        first_word = len(self.words)
        for event in events:
            self.apply(event)
        return self.words[first_word:]

    def output_rows(self):
        return list(self.rows)

    def apply(self, event):
        kind = event[0]
        if kind == "reset" and len(event) == 1:
            self.reset()
        elif kind == "depth" and len(event) == 4:
            self.take_word(*event[1:])
        elif kind == "frame" and len(event) == 1:
            self.take_color_frame()
        elif kind == "line" and len(event) == 1:
            self.take_color_line()
        elif kind == "frame_line" and len(event) == 1:
            self.take_color_frame()
            self.take_color_line()
        elif kind == "isp" and len(event) == 2 and event[1] in (0, 1):
            self.set_isp(event[1])
        else:
            raise ValueError(f"unknown event {event!r}")
        self.serve()
        self.cap_requests()

    # Depth port

    def take_word(self, tdata, tuser, tlast):
        if not (0 <= tdata < 1 << 16 and 0 <= tuser < 4 and tlast in (0, 1)):
            raise ValueError(f"depth word out of range: {tdata}, {tuser}, {tlast}")

        if tuser & 2:
            write_register(self.registers, tdata)
            return

        frame_start = tuser & 1
        if frame_start:
            self.active = decode_setting(self.registers)

        # Re-pair on a lost color_frame
        if frame_start and self.state in (WAIT_FIRST, RUN) and self.depth_frame > self.color_frame:
            self.repair()

        if self.state == WAIT_COLOR:
            return
        if self.state == WAIT_DEPTH:
            if not frame_start:
                return
            self.start_pairing()
        elif frame_start:
            self.start_depth_frame(self.depth_frame + 1)

        self.append_pixel(tdata, tlast)

    def start_pairing(self):
        self.pairing += 1
        self.depth_frame = -1
        self.color_frame = -1
        self.frame_widths = {}
        self.state = WAIT_FIRST
        self.start_depth_frame(0)

    def start_depth_frame(self, frame):
        self.close_row()
        self.depth_frame = frame
        self.depth_rows = 0
        self.frame_widths[frame] = self.active.width
        for slot in self.slots:
            if slot.frame == frame:
                slot.width = self.active.width

    def append_pixel(self, z, last):
        if self.open_row is None:
            self.open_row = DepthRow(self.depth_frame, self.depth_rows, self.active)
            self.depth_rows += 1

        row = self.open_row
        if len(row.disparities) < row.setting.width:
            row.disparities.append(depth_to_disparity(row.setting.k, z))
        if last:
            self.close_row()

    def close_row(self):
        if self.open_row is None:
            return
        row = self.open_row
        row.disparities = fit_row(row.disparities, row.setting.width)
        self.stored.append(row)
        self.open_row = None

    # Color pulses

    def outstanding(self):
        return sum(slot.outstanding for slot in self.slots)

    def take_color_frame(self):
        if self.state == WAIT_COLOR:
            if not self.outstanding():
                self.state = WAIT_DEPTH
                self.slots = []
        elif self.state == WAIT_FIRST:
            self.open_color_frame(0)
            self.state = RUN
        elif self.state == RUN:
            if self.needs_repairing():
                self.repair()
            else:
                self.open_color_frame(self.color_frame + 1)

    def needs_repairing(self):
        older_late = any(slot.outstanding for slot in self.slots
                         if slot.frame < self.color_frame)
        depth_late = self.depth_frame < self.color_frame
        return older_late or depth_late

    def repair(self):
        for slot in self.slots:
            slot.zero = True
        self.stored.clear()
        self.open_row = None
        self.state = WAIT_COLOR

        # Requests left without a row record wait for the ISP as rows of zeros
        self.serve()
        self.slots = [slot for slot in self.slots if slot.outstanding]

    def open_color_frame(self, frame):
        self.color_frame = frame
        width = self.frame_widths.get(frame, self.frame_widths[self.depth_frame])
        self.slots = [slot for slot in self.slots if slot.frame == frame - 1]
        self.slots.append(RequestSlot(frame, width))

    def take_color_line(self):
        if self.state != RUN:
            return
        self.slots[-1].outstanding += 1

    def cap_requests(self):
        # Cap only after the event's rows have started, because the count takes
        # the line and the row start of one cycle together.
        for slot in self.slots:
            slot.outstanding = min(slot.outstanding, MAX_OUTSTANDING)

    # Row control

    def head(self):
        for slot in self.slots:
            if slot.outstanding:
                return slot
        return None

    def serve(self):
        while True:
            head = self.head()
            row = self.stored[0] if self.stored else None

            # Drop rows that no request can still use
            if row is not None:
                oldest_wanted = head.frame if head else self.color_frame
                if row.frame < oldest_wanted:
                    self.stored.popleft()
                    continue

            if head is None:
                return
            if head.zero:
                searched = False
            elif row is not None and row.frame == head.frame:
                searched = True
            elif row is not None or self.depth_frame > head.frame:
                searched = False
            else:
                return

            if not self.has_room(searched, row):
                return
            if searched:
                self.stored.popleft()
                self.send_row(head, row)
            else:
                self.send_zeros(head)

    def has_room(self, searched, row):
        if self.isp_ready:
            return True
        if len(self.records) == ROW_RECORDS:
            return False
        if not searched:
            return True

        # Behind a held ISP the output FIFO, the skid buffer and the lane result
        # FIFOs hold at most 39 results of the first searched row. A wider row
        # keeps its bank searching, so the lanes take one more row into their
        # next-row registers and no further one.
        if self.held_searches == 0 and row.setting.width <= OUTPUT_WORDS + LANE_RESULTS * LANES:
            raise ValueError(f"a row of {row.setting.width} columns behind a held ISP "
                             "ends at a time the model does not know")
        return self.held_searches < 2

    # Output stage

    def send_row(self, slot, row):
        setting = row.setting
        winners = search_row(row.disparities, setting.width, setting.disp_min,
                             setting.disp_max, setting.direction)
        depths = [disparity_to_depth(setting.k, winner) for winner in winners]
        self.emit(slot, depths, row.frame, row.index)

    def send_zeros(self, slot):
        self.emit(slot, [0] * slot.width, None, None)

    def emit(self, slot, depths, depth_frame, depth_row):
        last = len(depths) - 1
        words = [(depth, int(slot.first and x == 0), int(x == last))
                 for x, depth in enumerate(depths)]
        row = OutputRow(self.pairing, slot.frame, slot.sent, depth_frame,
                        depth_row, len(depths), depth_frame is None, depths)
        slot.first = False
        slot.sent += 1
        slot.outstanding -= 1

        if self.isp_ready:
            self.deliver(words, row)
        else:
            self.records.append((words, row))
            self.held_searches += int(depth_frame is not None)

    def deliver(self, words, row):
        self.words += words
        self.rows.append(row)

    # ISP

    def set_isp(self, ready):
        self.isp_ready = bool(ready)
        if self.isp_ready:
            for words, row in self.records:
                self.deliver(words, row)
            self.records = []
            self.held_searches = 0
