"""AHB operations of a bench run and the core-cycle windows in which they act."""
from dataclasses import dataclass

from engine import AHB, WORD, CaseError

# bounds in core cycles, taken wide of the handshake described in the specification
START = 8
TRANSFER = 64
ERROR_TRANSFER = 16
SHORTEST = 8

# The testbench's hclk rises half-way between core edges 4k + 1 and 4k + 2. A register write
# issued at a WAIT on an idle bus goes out after the first core edge 4k + 1 that meets the WAIT,
# and its register takes the value 12 core edges later.
HCLK_CORE_EDGES = 4
WAIT_EDGE_RESIDUE = 1
REGISTER_WRITE_LATENCY = 12

WRITE, READ, WRITE_ERROR, READ_ERROR, IDLE, WAIT, READ_UNCHECKED, BUSY, READ_LOST, EITHER = (
    0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A)


@dataclass
class Op:
    kind: str
    address: int = 0
    data: int = 0
    argument: int = 0
    check: bool = True
    low: int = 0
    high: int = 0
    code: int = 0
    expect: int = 0
    near_core_reset: bool = False
    hsize: int = WORD

    @property
    def write(self):
        return self.kind == "write"

    def encode(self):
        data = self.data if self.write else self.expect
        size = 0 if self.hsize == WORD else 8 | self.hsize
        return (self.code << 88 | (self.address & 0xFFF) << 76 | (data & 0xFFFFFFFF) << 44 | size << 40
                | self.argument)


class Program:
    def __init__(self, engine):
        self.engine = engine
        self.core_resets = engine.core_resets
        self.ahb_resets = []
        self.ops = []
        self.low = 0
        self.high = 0

    def add_ahb_reset(self, start, end):
        start, end = start // 1000, end // 1000 + 5
        for op in self.ops:
            if op.kind not in ("wait", "idle", "busy") and op.low <= end and start <= op.high:
                raise CaseError(f"AHB reset from edge {start} added under an operation already placed")
        self.ahb_resets.append((start, end))
        self.engine.schedule(start, AHB, self.engine.forget_front_end)

    def check_core_reset(self, start, end):
        for op in self.ops:
            if op.kind not in ("wait", "idle", "busy") and op.low <= end + 24 and start - 4 <= op.high:
                raise CaseError(f"core reset of lines {start} to {end} added under an operation already placed")

    def wait(self, edge):
        if edge < self.engine.edge + 2:
            raise CaseError(f"WAIT for edge {edge} issued at edge {self.engine.edge}")
        self.ops.append(Op("wait", argument=edge, code=WAIT))
        self.low = max(self.low, edge)
        self.high = max(self.high, edge) + START

    def idle(self, cycles, select=False):
        self.ops.append(Op("idle", argument=cycles | int(select) << 40, code=IDLE))
        self.low += 4 * cycles
        self.high += 4 * cycles + START

    def busy(self, address=0):
        self.ops.append(Op("busy", address=address, code=BUSY))
        self.low += 4
        self.high += 16

    def write(self, address, data, hsize=WORD):
        return self.transfer(Op("write", address=address, data=data & 0xFFFFFFFF, hsize=hsize))

    def read(self, address, check=True, hsize=WORD):
        return self.transfer(Op("read", address=address, check=check, hsize=hsize))

    def register_write_at(self, edge, address, data):
        """A register write issued at a WAIT on an idle bus, taken by the core on an edge known exactly."""
        if edge < self.high + START:
            raise CaseError(f"register write at edge {edge} issued while the bus may still be busy")
        if address >= 0x400 or self.engine.decode_error(address, True):
            raise CaseError(f"register write at {address:#05x} is not a permitted register")
        met = edge + (WAIT_EDGE_RESIDUE - edge) % HCLK_CORE_EDGES
        landing = met + REGISTER_WRITE_LATENCY
        for start, end in self.ahb_resets:
            if start - TRANSFER <= landing and edge <= end + START:
                raise CaseError(f"register write at edge {edge} near the AHB reset from edge {start}")
        for start, end in self.core_resets:
            if start - 4 <= landing + TRANSFER and edge <= end + 24:
                raise CaseError(f"register write at edge {edge} near the core reset of lines {start} to {end}")
        self.wait(edge)
        op = Op("write", address=address, data=data & 0xFFFFFFFF, code=WRITE, low=landing, high=landing)
        op.state = "okay"
        self.low = landing + SHORTEST
        self.high = landing + TRANSFER
        self.ops.append(op)
        self.engine.schedule(landing, AHB, self.execute, op)
        return op

    def read_lost(self):
        return self.transfer(Op("lost", address=0x04C))

    def settled(self):
        """Edge by which every operation so far has surely completed."""
        return self.high

    def transfer(self, op):
        decode_error = self.engine.decode_error(op.address, op.write, op.hsize)
        low, high = self.low, self.high + (ERROR_TRANSFER if decode_error else TRANSFER)
        quick = self.high + ERROR_TRANSFER
        cut = False
        for start, end in self.ahb_resets:
            if start <= low <= end:
                low = end
                high = max(high, end + START) + TRANSFER + TRANSFER
                quick = max(quick, end + START) + ERROR_TRANSFER
            elif low < start <= high:
                cut = True
                high = max(high, end + START + TRANSFER)
        state = "error" if decode_error else "okay"
        for start, end in self.core_resets:
            if high < start - 4 or low >= end + 24:
                continue
            op.near_core_reset = True
            if not decode_error:
                if low >= start + 28 and quick <= end + 2:
                    state = "error"
                    high = quick
                else:
                    state = "either"
        if cut:
            state = "either"
        op.low, op.high, op.state = low, high, state
        if state == "okay":
            op.code = WRITE if op.write else (READ if op.check else READ_UNCHECKED)
        elif state == "error":
            op.code = WRITE_ERROR if op.write else READ_ERROR
        else:
            op.code = EITHER
            op.argument = int(op.write)
        if low <= self.engine.edge + 1:
            raise CaseError(f"operation at {op.address:#05x} added at edge {self.engine.edge} for edge {low}")
        self.low = low + SHORTEST
        self.high = high
        self.ops.append(op)
        self.engine.schedule(high, AHB, self.execute, op)
        return op

    def execute(self, op):
        engine = self.engine
        if op.state == "either":
            engine.ahb_uncertain(op)
            return
        if op.state == "error":
            return
        if op.kind == "lost":
            engine.ahb_log(("count", "lost"), op, "r")
            way = engine.lost_count_op()
            if way == "model":
                op.expect = engine.counters["lost"]
            elif way == "bench":
                op.code = READ_LOST
            else:
                op.code = READ_UNCHECKED
            return
        value = engine.ahb_execute(op)
        if not op.write:
            op.expect = value if op.check else 0
