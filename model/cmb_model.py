#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import struct
import sys

from cmb_arith import row_sum

EXPERTS = 8
COLUMNS = 32
SLOTS_PER_EXPERT = 16
TOKEN_LIMIT = 1 << 12
PASS_MODULUS = 1 << 16

SUM_LATENCY = 13
RESET_CREDIT_START = 3

ROWS = "rows"
MARKER = "marker"
DONE = "done"

ERROR_FULL = 1 << 0
ERROR_ORDER = 1 << 1
ERROR_AHEAD = 1 << 2
ERROR_MASK_LATE = 1 << 3


@dataclasses.dataclass(frozen=True)
class Beat:
    expert: int
    token: int
    gate: int
    data: tuple
    end: bool = False

    def __post_init__(self):
        if not 0 <= self.expert < EXPERTS:
            raise ValueError(f"expert {self.expert} out of range")
        if not 0 <= self.token < TOKEN_LIMIT:
            raise ValueError(f"token {self.token} out of range")
        if len(self.data) != COLUMNS:
            raise ValueError(f"a row holds {COLUMNS} elements")


@dataclasses.dataclass(frozen=True)
class MaskWrite:
    cycle: int
    pass_number: int
    mask: int


@dataclasses.dataclass(frozen=True)
class SumBeat:
    cycle: int
    token: int
    end: bool
    data: tuple


@dataclasses.dataclass(frozen=True)
class Pop:
    cycle: int
    expert: int
    token: int
    slot: int
    close: bool
    last: bool


@dataclasses.dataclass
class Entry:
    token: int
    end: bool
    gate: int
    data: tuple
    slot: int


@dataclasses.dataclass
class Trace:
    sums: list
    credits: list
    errors: int
    pops: list
    retires: list
    pass_ends: list
    drops: list
    mask_events: list
    pass_rows: list = dataclasses.field(default_factory=list)

    def sum_order(self):
        return [(beat.token, beat.end) for beat in self.sums]


def serial_distance(later, earlier):
    return (later - earlier) % PASS_MODULUS


class CmbModel:
    def __init__(self, key_depth=16, revision="base", reset_credits=False):
        if not 12 <= key_depth <= 16:
            raise ValueError("KEY_DEPTH is 12 to 16")
        if revision not in ("base", "eco"):
            raise ValueError("revision is base or eco")
        self.key_depth = key_depth
        self.revision = revision
        self.reset_credits = reset_credits

        self.queues = [collections.deque() for _ in range(EXPERTS)]
        self.write_entry = [0] * EXPERTS
        self.last_token = [None] * EXPERTS
        self.state = [ROWS] * EXPERTS
        self.owed = [0] * EXPERTS

        self.pass_number = 0
        self.between = True
        self.rows_current = 0
        self.rows_last = 0
        self.active = 0
        self.pending = None

        self.staged = None
        self.ready = False
        self.credit_out = 0
        self.sums_in_flight = {}
        self.segment = []
        self.errors = 0
        self.cycle = 0

        self.pops = []
        self.retires = []
        self.pass_ends = []
        self.pass_rows = []
        self.drops = []
        self.mask_events = []

    def active_experts(self):
        return [expert for expert in range(EXPERTS) if self.active >> expert & 1]

    def offered_key(self, expert):
        queue = self.queues[expert]
        state = self.state[expert]
        if state == ROWS:
            return (0, 0, queue[0].token) if queue else None
        if state == MARKER:
            return (0, 1, 0)
        return (1, 0, queue[0].token) if queue else (1, 1, 0)

    def check(self, beat):
        queue = self.queues[beat.expert]
        if len(queue) >= self.key_depth:
            return ERROR_FULL
        stored_ends = sum(1 for entry in queue if entry.end)
        if stored_ends >= 2 or (stored_ends == 1 and self.state[beat.expert] != ROWS):
            return ERROR_AHEAD
        previous = self.last_token[beat.expert]
        if previous is not None and beat.token <= previous:
            return ERROR_ORDER
        return 0

    def merge(self):
        """Winner of this cycle as (expert, is_marker), or None."""
        experts = self.active_experts()
        if not experts:
            return None
        keys = {}
        for expert in experts:
            key = self.offered_key(expert)
            if key is None:
                return None
            keys[expert] = key
        winner = min(experts, key=lambda expert: (keys[expert], expert))
        if self.state[winner] == DONE:
            raise RuntimeError(f"done stream {winner} won at cycle {self.cycle}")
        return winner, self.state[winner] == MARKER

    def step(self, beat=None, sum_ready=True, mask_write=None):
        """Advance one clock cycle.

        The beat and sum_ready are the values at the ports in this cycle, and
        a mask write is given in the cycle in which it reaches the core. The
        credit_return bits and the sum beat returned are those shown in this
        cycle.
        """
        cycle = self.cycle
        credit_out = self.credit_out
        sum_out = self.sums_in_flight.pop(cycle, None)
        experts = self.active_experts()

        # input check against the state before this cycle's pop
        staged = self.staged
        outcome = self.check(staged) if staged is not None else 0
        if staged is not None and outcome:
            self.errors |= outcome | (1 << (8 + staged.expert))
            self.drops.append((cycle, staged.expert, staged.token, outcome))

        # merge
        popped = None
        pass_end = False
        selection = self.merge()
        if selection is not None:
            winner, is_marker = selection
            others = [expert for expert in experts if expert != winner]
            if is_marker:
                self.state[winner] = DONE
                self.retires.append((cycle, winner))
                pass_end = all(self.state[expert] == DONE for expert in others)
            elif self.ready:
                entry = self.queues[winner].popleft()
                popped = winner
                close = not any(
                    self.state[expert] == ROWS and self.queues[expert][0].token == entry.token
                    for expert in others
                )
                last = entry.end and all(self.state[expert] != ROWS for expert in others)
                self.rows_current += 1

                # in the ECO revision the row_end pop itself finishes the stream
                if entry.end and self.revision == "eco":
                    self.state[winner] = DONE
                    pass_end = last
                elif entry.end:
                    self.state[winner] = MARKER
                self.pops.append(Pop(cycle, winner, entry.token, entry.slot, close, last))
                self.close_segment(entry, close, last, cycle)

        # credit register
        credit_next = 0
        in_reset_window = self.reset_credits and (
            RESET_CREDIT_START <= cycle + 1 < RESET_CREDIT_START + self.key_depth
        )
        for expert in range(EXPERTS):
            if in_reset_window:
                credit_next |= 1 << expert
                if popped == expert:
                    self.owed[expert] += 1
            elif popped == expert:
                credit_next |= 1 << expert
            elif self.owed[expert]:
                credit_next |= 1 << expert
                self.owed[expert] -= 1
        self.credit_out = credit_next
        if staged is not None and outcome in (ERROR_AHEAD, ERROR_ORDER):
            self.owed[staged.expert] += 1

        # store the checked beat
        if staged is not None and not outcome:
            expert = staged.expert
            slot = expert * SLOTS_PER_EXPERT + self.write_entry[expert]
            self.write_entry[expert] = (self.write_entry[expert] + 1) % self.key_depth
            self.queues[expert].append(Entry(staged.token, staged.end, staged.gate, staged.data, slot))
            self.last_token[expert] = None if staged.end else staged.token

        # pass boundary
        if pass_end:
            self.pass_ends.append((cycle, self.pass_number))
            self.pass_rows.append((cycle, self.pass_number, self.rows_current))
            self.rows_last = self.rows_current
            self.rows_current = 0
            self.pass_number = (self.pass_number + 1) % PASS_MODULUS
            self.state = [ROWS] * EXPERTS
            self.between = True
        elif popped is not None:
            self.between = False

        self.update_masks(cycle, mask_write)

        self.staged = beat
        self.ready = bool(sum_ready)
        self.cycle += 1
        return credit_out, sum_out

    def close_segment(self, entry, close, last, cycle):
        self.segment.append(entry)
        if len(self.segment) > EXPERTS or entry.token != self.segment[0].token:
            raise RuntimeError(f"segment of token {self.segment[0].token} broken at cycle {cycle}")
        if not close:
            return
        values = row_sum([row.data for row in self.segment], [row.gate for row in self.segment])
        done = cycle + SUM_LATENCY
        self.sums_in_flight[done] = SumBeat(done, entry.token, last, tuple(values))
        self.segment = []

    def mask_outcome(self, request):
        distance = serial_distance(request.pass_number, self.pass_number)
        if distance == 0:
            return "load" if self.between else "late"
        if distance >= PASS_MODULUS // 2:
            return "late"
        return "wait"

    def update_masks(self, cycle, mask_write):
        # runs after the pass boundary, so pass_number and between are the new values
        loaded_pending = False
        if self.pending is not None and self.mask_outcome(self.pending) == "load":
            self.active = self.pending.mask & 0xFF
            self.mask_events.append((cycle, "load", self.pending.pass_number, self.active))
            self.pending = None
            loaded_pending = True

        if mask_write is None:
            return
        if loaded_pending:
            self.pending = mask_write
            self.mask_events.append((cycle, "pending", mask_write.pass_number, mask_write.mask))
            return
        outcome = self.mask_outcome(mask_write)
        if outcome == "load":
            self.active = mask_write.mask & 0xFF
            self.pending = None
            self.mask_events.append((cycle, "load", mask_write.pass_number, self.active))
        elif outcome == "late":
            self.errors |= ERROR_MASK_LATE
            self.mask_events.append((cycle, "late", mask_write.pass_number, mask_write.mask))
        else:
            self.pending = mask_write
            self.mask_events.append((cycle, "pending", mask_write.pass_number, mask_write.mask))

    def idle(self):
        selection = self.merge()
        return (
            self.staged is None
            and not self.sums_in_flight
            and not any(self.owed)
            and self.credit_out == 0
            and (selection is None or (not self.ready and not selection[1]))
        )


def run(beats, masks=(), sum_ready=None, cycles=None, **options):
    """Run a stimulus to the end and return its Trace."""
    beats = dict(beats.items() if isinstance(beats, dict) else beats)
    writes = {write.cycle: write for write in masks}
    if len(writes) != len(masks):
        raise ValueError("one mask write per cycle at most")

    def ready_at(cycle):
        if sum_ready is None:
            return True
        if callable(sum_ready):
            return sum_ready(cycle)
        return sum_ready[cycle] if cycle < len(sum_ready) else True

    model = CmbModel(**options)
    last_input = max(list(beats) + list(writes) + [0])
    if sum_ready is not None and not callable(sum_ready):
        last_input = max(last_input, len(sum_ready))
    sums = []
    credits = []
    quiet = 0
    cycle = 0
    while True:
        if cycles is not None and cycle >= cycles:
            break
        credit, beat = model.step(beats.get(cycle), ready_at(cycle), writes.get(cycle))
        credits.append(credit)
        if beat is not None:
            sums.append(beat)
        cycle += 1
        if cycles is None and cycle > last_input:
            quiet = quiet + 1 if model.idle() else 0
            if quiet > 2 or cycle > last_input + 100000:
                break
    return Trace(
        sums, credits, model.errors, model.pops, model.retires,
        model.pass_ends, model.drops, model.mask_events, model.pass_rows,
    )


def bf16(value):
    """BF16 bits of a float that BF16 holds exactly."""
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    if bits & 0xFFFF:
        raise ValueError(f"{value} is not a BF16 value")
    return bits >> 16


ONE = bf16(1.0)


def row(value):
    """A row whose column j holds value + j."""
    return tuple(bf16(value + column) for column in range(COLUMNS))


def beat(expert, token, end=False, value=None, gate=ONE):
    return Beat(expert, token, gate, row(expert + 1 if value is None else value), end)


def example_two_pass():
    stimulus = [
        beat(0, 1), beat(1, 1), beat(0, 3, end=True),
        beat(1, 2, end=True), beat(0, 5, end=True), beat(1, 4, end=True),
    ]
    return dict(
        beats=dict(enumerate(stimulus)),
        masks=[MaskWrite(0, 0, 0b11), MaskWrite(1, 1, 0b11)],
    )


def example_r1():
    beats = {
        0: beat(5, 3, end=True),
        1: beat(7, 4, end=True),
        2: beat(7, 9, end=True),
        20: beat(5, 1, end=True),
    }
    masks = [MaskWrite(0, 0, 0xA0), MaskWrite(1, 1, 0xA0)]
    return dict(beats=beats, masks=masks)


def example_r2():
    beats = {
        0: beat(0, 10, end=True),
        1: beat(1, 20),
        2: beat(0, 20, end=True),
        3: beat(1, 30, end=True),
        4: beat(1, 20, end=True),
    }
    masks = [MaskWrite(0, 0, 0b11), MaskWrite(1, 1, 0b11)]
    return dict(beats=beats, masks=masks)


def example_r9():
    beats = {
        0: beat(0, 2, end=True),
        1: beat(1, 2, end=True),
        2: beat(1, 6, end=True),
    }
    masks = [MaskWrite(0, 0, 0b11), MaskWrite(1, 1, 0b10)]
    return dict(beats=beats, masks=masks)


def example_r10():
    beats = {
        0: beat(0, 3, end=True),
        1: beat(1, 9, end=True),
        2: beat(0, 5),
        3: beat(0, 9, end=True),
        4: beat(1, 5, end=True),
        9: beat(0, 5, end=True),
    }
    masks = [MaskWrite(0, 0, 0b01), MaskWrite(1, 1, 0b11), MaskWrite(5, 2, 0b11)]
    return dict(beats=beats, masks=masks)


def example_r11():
    beats = {
        0: beat(0, 1, end=True),
        1: beat(1, 2, end=True),
        2: beat(0, 3, end=True),
        3: beat(1, 4, end=True),
    }
    # rows of pass 2 follow the sum_end beat of pass 0 while the throttle is still low
    beats[22] = beat(0, 5, end=True)
    beats[23] = beat(1, 6, end=True)
    ready = [True] * 4 + [False] * 36
    masks = [MaskWrite(0, 0, 0b11), MaskWrite(1, 1, 0b11), MaskWrite(12, 2, 0b11)]
    return dict(beats=beats, masks=masks, sum_ready=ready)


EXAMPLES = {
    "two_pass": example_two_pass,
    "r1": example_r1,
    "r2": example_r2,
    "r9": example_r9,
    "r10": example_r10,
    "r11": example_r11,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a Darter-CMB example and print its sums.")
    parser.add_argument("example", choices=sorted(EXAMPLES))
    parser.add_argument("--revision", choices=("base", "eco"), default="base")
    parser.add_argument("--key-depth", type=int, default=16)
    parser.add_argument("--columns", type=int, default=4, help="columns printed per sum")
    parser.add_argument("--credits", action="store_true", help="also print the credit returns")
    arguments = parser.parse_args(argv)

    trace = run(**EXAMPLES[arguments.example](), revision=arguments.revision, key_depth=arguments.key_depth)
    for sum_beat in trace.sums:
        columns = " ".join(f"{value:04x}" for value in sum_beat.data[: arguments.columns])
        print(f"cycle {sum_beat.cycle:4d} token {sum_beat.token:4d} end {int(sum_beat.end)} data {columns}")
    if arguments.credits:
        for cycle, credit in enumerate(trace.credits):
            if credit:
                print(f"cycle {cycle:4d} credit {credit:08b}")
    for cycle, pass_number in trace.pass_ends:
        print(f"cycle {cycle:4d} pass {pass_number} ends")
    print(f"error {trace.errors:#06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
