"""Cycle model of the slice's lookup path: credits, front, allocator and results."""

from collections import deque
from dataclasses import dataclass

from .bfc_model import (
    MEM_BUCKET_LAST,
    MEM_TIER1,
    Tables,
    fields,
    pack_request,
)

# Cycle k of the testbench ends at the rising edge that samples its inputs,
# and the model calls that edge k. A register loaded at edge k is seen in
# cycle k + 1. The specification counts a key's edges from its acceptance
# edge A, which is the edge that ends the acceptance cycle, so A equals the
# acceptance cycle n. The push record reaches the allocator at edge A + 7 and
# is a head in cycle A + 8 at the earliest, so its grant is registered at
# edge G >= A + 8 (the specification calls that grant cycle g = G - 1 and
# the arrival cycle n + 7). The output register loads at G + 14, so res_valid
# is seen in cycle G + 15 = n + 23 + wait with wait = G - (A + 8). The credit
# of an issue at G is in the return register during cycle G + 3, is
# subtracted at edge G + 3, and key_ready computed at that edge is seen in
# cycle G + 4.
CREDITS = 12
LATENCY = 23
FRONT_TEST = 5
FRONT_TO_ALLOCATOR = 7
ISSUE_TO_RESULT = 15
CREDIT_RETURN = 3


@dataclass
class Lookup:
    lane: int
    sequence: int
    key: int
    accept: int
    passed: bool = False
    bank: int = 0
    request: int = 0
    issue: int = -1
    result: int = -1
    hit: int = 0
    flow_id: int = 0

    @property
    def wait(self):
        return self.result - self.accept - LATENCY


@dataclass
class TableCommand:
    edge: int
    tile: int
    mem: int
    row: int
    wdata: int
    grant: int = -1


@dataclass
class Cycle:
    cycle: int
    key_ready: list
    accepted: list
    results: list


class Pipeline:
    def __init__(self, tables=None):
        if tables is None:
            tables = Tables()
        self.tables = tables
        self.lanes = tables.lanes
        self.cycle = 0
        self.key_ready = [True] * self.lanes
        self.outstanding = [0] * self.lanes
        self.next_sequence = [0] * self.lanes
        self.front = {}
        self.mirrors = [deque() for _ in range(self.lanes)]
        self.pointers = [0] * self.lanes
        self.issued = {}
        self.results = {}
        self.table_commands = deque()
        self.table_done = []
        self.engine_free = 0
        self.most_outstanding = 0
        self.deepest_mirror = 0

    # Table engine

    def schedule_table_write(self, edge, tile, mem, row, wdata):
        """A table write that reaches the engine at the given edge. A first-tier
        word is written at that edge and seen by first-tier tests from the
        next edge on. An SRAM word is written when the bank grants the engine,
        so lookups granted before it see the old word."""
        self.table_commands.append(TableCommand(edge, tile, mem, row, wdata))

    def _table_head(self, edge):
        if not self.table_commands:
            return None
        command = self.table_commands[0]
        if command.edge > edge or self.engine_free > edge:
            return None
        return command

    def _finish_table(self, command, edge):
        command.grant = edge
        self.table_commands.popleft()
        self.table_done.append(command)
        self.engine_free = edge + 2

    # One cycle

    def step(self, offers):
        """Advance one cycle. offers[lane] is the key that the lane drives in
        this cycle, or None."""
        k = self.cycle
        lanes = self.lanes
        ready = list(self.key_ready)
        shown = self.results.pop(k, [])

        # Acceptance
        accepted = []
        for lane in range(lanes):
            key = offers[lane] if lane < len(offers) else None
            if key is not None and ready[lane]:
                lookup = Lookup(lane, self.next_sequence[lane], key, k)
                self.next_sequence[lane] += 1
                accepted.append(lookup)
        if accepted:
            self.front[k] = accepted

        # First-tier test and request assembly
        for lookup in self.front.get(k - FRONT_TEST, ()):
            lookup.passed = self.tables.tier1_pass(lookup.lane, lookup.key)
            lookup.bank = fields(lookup.key, lanes).bank
            lookup.request = pack_request(lookup.key, lanes)

        # Push records seen by the allocator in this cycle
        for lookup in self.front.pop(k - FRONT_TO_ALLOCATOR - 1, ()):
            self.mirrors[lookup.lane].append(lookup)

        # Allocation
        issued_now = [0] * lanes
        requests = [[] for _ in range(lanes)]
        for lane in range(lanes):
            mirror = self.mirrors[lane]
            if not mirror:
                continue
            head = mirror[0]
            if head.passed:
                requests[head.bank].append(lane)
            else:
                self._issue(head, k, None)
                issued_now[lane] = 1

        engine = lanes
        command = self._table_head(k)
        if command is not None:
            if command.tile < lanes and command.mem <= MEM_BUCKET_LAST:
                requests[command.tile].append(engine)
            elif command.mem != MEM_TIER1 or command.tile >= lanes:
                self._finish_table(command, k)
        for bank in range(lanes):
            if not requests[bank]:
                continue
            pointer = self.pointers[bank]
            granted = next(
                (pointer + i) % (lanes + 1)
                for i in range(lanes + 1)
                if (pointer + i) % (lanes + 1) in requests[bank]
            )
            self.pointers[bank] = (granted + 1) % (lanes + 1)
            if granted == engine:
                self.tables.write(command.tile, command.mem, command.row, command.wdata)
                self._finish_table(command, k)
            else:
                self._issue(self.mirrors[granted][0], k, bank)
                issued_now[granted] = 1

        # First-tier writes land after this edge's tests
        command = self._table_head(k)
        if command is not None and command.mem == MEM_TIER1 and command.tile < lanes:
            self.tables.write(command.tile, command.mem, command.row, command.wdata)
            self._finish_table(command, k)

        # Credits
        self.issued[k] = issued_now
        returned = self.issued.pop(k - CREDIT_RETURN, [0] * lanes)
        taken = [0] * lanes
        for lookup in accepted:
            taken[lookup.lane] = 1
        for lane in range(lanes):
            count = self.outstanding[lane] + taken[lane] - returned[lane]
            if not 0 <= count <= CREDITS:
                raise AssertionError(f"lane {lane} holds {count} credits at edge {k}")
            self.outstanding[lane] = count
            self.key_ready[lane] = count < CREDITS
            self.most_outstanding = max(self.most_outstanding, count)
            depth = len(self.mirrors[lane])
            if depth > CREDITS:
                raise AssertionError(f"lane {lane} mirror holds {depth} at edge {k}")
            self.deepest_mirror = max(self.deepest_mirror, depth)

        self.cycle = k + 1
        return Cycle(k, ready, accepted, shown)

    def _issue(self, lookup, edge, bank):
        self.mirrors[lookup.lane].popleft()
        lookup.issue = edge
        lookup.result = edge + ISSUE_TO_RESULT
        if bank is not None:
            lookup.hit, lookup.flow_id = self.tables.bank_lookup(bank, lookup.request)
        self.results.setdefault(lookup.result, []).append(lookup)

    def idle(self):
        return not (self.front or self.results or any(self.mirrors) or self.table_commands)


def run(tables, streams, max_cycles=1_000_000, trace=None):
    """Runs lane streams of (offer, key) through the pipeline as the testbench
    drives them, until every result has left. Returns the lookups of every
    lane in order. trace, if given, is called with each Cycle."""
    pipeline = Pipeline(tables)
    positions = [0] * pipeline.lanes
    lookups = [[] for _ in range(pipeline.lanes)]
    remaining = sum(len(stream) for stream in streams)
    while remaining or not pipeline.idle():
        if pipeline.cycle >= max_cycles:
            raise RuntimeError(f"no progress after {max_cycles} cycles")
        k = pipeline.cycle
        offers = [None] * pipeline.lanes
        for lane, stream in enumerate(streams):
            if positions[lane] < len(stream) and stream[positions[lane]][0] <= k:
                offers[lane] = stream[positions[lane]][1]
        cycle = pipeline.step(offers)
        for lookup in cycle.accepted:
            positions[lookup.lane] += 1
            lookups[lookup.lane].append(lookup)
            remaining -= 1
        if trace is not None:
            trace(cycle, pipeline)
    return lookups
