"""AHB operations of a bench run and the core-cycle windows in which they act."""
from dataclasses import dataclass

from engine import AHB, CaseError

# bounds in core cycles, taken wide of the handshake described in the specification
START = 8
TRANSFER = 64
ERROR_TRANSFER = 16
SHORTEST = 8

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

    @property
    def write(self):
        return self.kind == "write"

    def encode(self):
        data = self.data if self.write else self.expect
        return self.code << 88 | (self.address & 0xFFF) << 76 | (data & 0xFFFFFFFF) << 44 | self.argument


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

    def write(self, address, data):
        return self.transfer(Op("write", address=address, data=data & 0xFFFFFFFF))

    def read(self, address, check=True):
        return self.transfer(Op("read", address=address, check=check))

    def read_lost(self):
        return self.transfer(Op("lost", address=0x04C))

    def settled(self):
        """Edge by which every operation so far has surely completed."""
        return self.high

    def transfer(self, op):
        decode_error = self.engine.decode_error(op.address, op.write)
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
