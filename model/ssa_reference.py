"""Sukkur-SSA reference model"""

from collections import deque
from dataclasses import dataclass, field

NUM_LANES = 8
NUM_TAGS = 256
POOL_BLOCKS = 64
BLOCK_WORDS = 32
MAX_FRAME_BLOCKS = 5
HEADER_WORDS = 3
MAX_PAYLOAD_WORDS = 128
CAP_MIN = 5
CAP_RESET = 20
MAX_PENDING = 16
RECEIVE_FIRST_BLOCK = 0
TRANSMIT_FIRST_BLOCK = 64


class RuleViolation(Exception):
    """A rule of the specification was broken."""

    def __init__(self, rule, detail):
        super().__init__(f"{rule}: {detail}")
        self.rule = rule


def blocks_for(words):
    return -(-words // BLOCK_WORDS)


def clamp_cap(value):
    return min(max(value, CAP_MIN), POOL_BLOCKS)


class BlockPool:
    """One half of staging: 64 blocks, a free list and a cap per lane."""

    def __init__(self, first_block, cap=CAP_RESET):
        self.free_list = deque(range(first_block, first_block + POOL_BLOCKS))
        self.cap = cap
        self.reserved = [0] * NUM_LANES
        self.owner = {}
        self.held_by = [set() for _ in range(NUM_LANES)]

    def held(self, lane):
        return self.reserved[lane] + len(self.held_by[lane])

    def can_reserve(self, lane, count):
        return (self.held(lane) + count <= self.cap
                and sum(self.reserved) + count <= len(self.free_list))

    def reserve(self, lane, count):
        if not 1 <= count <= MAX_FRAME_BLOCKS:
            raise RuleViolation("reserve size", f"{count} blocks")
        if not self.can_reserve(lane, count):
            return False
        self.reserved[lane] += count
        self.check(lane)
        return True

    def take(self, lane, frame):
        if self.reserved[lane] == 0:
            raise RuleViolation("block without reservation", f"lane {lane}, frame {frame}")
        block = self.free_list.popleft()
        if block in self.owner:
            raise RuleViolation("block double owned",
                                f"block {block} held by {self.owner[block]}, taken for {frame}")
        self.reserved[lane] -= 1
        self.owner[block] = frame
        self.held_by[lane].add(block)
        self.check(lane)
        return block

    def release(self, lane, count):
        if count > self.reserved[lane]:
            raise RuleViolation("release beyond reservation", f"lane {lane}, {count} blocks")
        self.reserved[lane] -= count

    def free(self, lane, block, frame):
        if self.owner.get(block) != frame:
            raise RuleViolation("block freed by a frame that does not own it",
                                f"block {block}, frame {frame}, owner {self.owner.get(block)}")
        del self.owner[block]
        self.held_by[lane].discard(block)
        self.free_list.append(block)

    def check(self, lane):
        if self.held(lane) > self.cap:
            raise RuleViolation("cap exceeded", f"lane {lane} holds {self.held(lane)} of {self.cap}")
        if len(self.owner) + len(self.free_list) != POOL_BLOCKS:
            raise RuleViolation("block lost", f"{len(self.owner)} owned, {len(self.free_list)} free")


@dataclass
class Entry:
    valid: bool = False
    initiator: int = 0
    connection: int = 0
    lane: int = 0
    pending: int = 0


@dataclass
class Decision:
    drop: bool
    lane: int = 0
    initiator: int = 0
    open: bool = False


@dataclass
class Frame:
    tag: int
    seq: int
    initiator: int
    words: int
    blocks: list = field(default_factory=list)

    @property
    def name(self):
        return f"tag {self.tag} frame {self.seq}"


@dataclass
class Lane:
    enabled: bool = True
    connected: bool = False
    initiator: int = 0
    connection: int = 0
    transmit: list = field(default_factory=list)
    next_slot: int = 0
    credits_granted: int = 0
    receive: deque = field(default_factory=deque)


class Adapter:
    """Routing, tag table, staging blocks and credit, one event at a time."""

    def __init__(self, rx_cap=CAP_RESET, tx_cap=CAP_RESET, lane_enable=0xFF):
        self.lanes = [Lane(enabled=bool(lane_enable >> k & 1)) for k in range(NUM_LANES)]
        self.tags = [Entry() for _ in range(NUM_TAGS)]
        self.rx_pool = BlockPool(RECEIVE_FIRST_BLOCK, clamp_cap(rx_cap))
        self.tx_pool = BlockPool(TRANSMIT_FIRST_BLOCK, clamp_cap(tx_cap))
        self.ingress_seq = [0] * NUM_TAGS
        self.acked_seq = [-1] * NUM_TAGS
        self.ingress_waiting = deque()
        self.receive_count = 0
        self.sent = []
        self.egress = []
        self.dropped = 0

    # tag table

    def picker(self):
        enabled = [k for k, lane in enumerate(self.lanes) if lane.enabled]
        if not enabled:
            raise RuleViolation("no lane enabled", "picker has no lane")
        idle = [k for k in enabled if not self.lanes[k].connected]
        candidates = idle or enabled
        return min(candidates, key=lambda k: (len(self.lanes[k].transmit), k))

    def lookup(self, tag):
        entry = self.tags[tag]
        if not entry.valid:
            return Decision(drop=True)
        lane = self.lanes[entry.lane]
        if entry.pending > 0:
            chosen = entry.lane
        elif lane.connected and lane.connection == entry.connection:
            chosen = entry.lane
        else:
            chosen = self.picker()
        if entry.pending >= MAX_PENDING:
            raise RuleViolation("pending count overflow", f"tag {tag}")
        entry.pending += 1
        entry.lane = chosen
        target = self.lanes[chosen]
        is_open = not (target.connected and target.initiator == entry.initiator)
        return Decision(drop=False, lane=chosen, initiator=entry.initiator, open=is_open)

    def receive_update(self, tag, lane_number):
        lane = self.lanes[lane_number]
        entry = self.tags[tag]
        if entry.pending == 0:
            entry.valid = True
            entry.initiator = lane.initiator
            entry.connection = lane.connection
            entry.lane = lane_number
        else:
            # keep the lane, take the new command's initiator
            entry.initiator = lane.initiator

    def tag_done(self, tag):
        entry = self.tags[tag]
        if entry.pending == 0:
            raise RuleViolation("pending count underflow", f"tag {tag}")
        entry.pending -= 1

    # link events

    def open(self, lane_number, initiator):
        lane = self.lanes[lane_number]
        if lane.connected:
            raise RuleViolation("one initiator per connection",
                                f"lane {lane_number} opened to {initiator} while held by {lane.initiator}")
        lane.connected = True
        lane.initiator = initiator
        lane.connection = (lane.connection + 1) % 256

    def close(self, lane_number):
        lane = self.lanes[lane_number]
        if lane.next_slot > 0:
            raise RuleViolation("close with a frame unanswered", f"lane {lane_number}")
        lane.connected = False
        self.rx_pool.release(lane_number, lane.credits_granted * MAX_FRAME_BLOCKS)
        lane.credits_granted = 0

    def link_reset(self, lane_number):
        lane = self.lanes[lane_number]
        lane.next_slot = 0
        if lane.connected:
            self.close(lane_number)

    # receive path and credit

    def grant(self, lane_number):
        lane = self.lanes[lane_number]
        if not lane.connected:
            return False
        if not self.rx_pool.reserve(lane_number, MAX_FRAME_BLOCKS):
            return False
        lane.credits_granted += 1
        return True

    def host_frame(self, lane_number, tag, words):
        lane = self.lanes[lane_number]
        if not lane.connected:
            raise RuleViolation("frame outside a connection", f"lane {lane_number}")
        if lane.credits_granted == 0:
            raise RuleViolation("credit beyond reserved blocks",
                                f"lane {lane_number} has no unused credit")
        if not HEADER_WORDS <= words <= HEADER_WORDS + MAX_PAYLOAD_WORDS:
            raise RuleViolation("frame length", f"{words} words")
        lane.credits_granted -= 1
        self.receive_count += 1
        frame = Frame(tag, self.receive_count, lane.initiator, words)
        for _ in range(blocks_for(words)):
            frame.blocks.append(self.rx_pool.take(lane_number, self.receive_name(frame)))
        self.rx_pool.release(lane_number, MAX_FRAME_BLOCKS - blocks_for(words))
        lane.receive.append(frame)
        self.receive_update(tag, lane_number)

    @staticmethod
    def receive_name(frame):
        return f"receive frame {frame.seq}"

    def egress_read(self, lane_number):
        lane = self.lanes[lane_number]
        if not lane.receive:
            raise RuleViolation("egress read with no frame", f"lane {lane_number}")
        frame = lane.receive.popleft()
        for block in frame.blocks:
            self.rx_pool.free(lane_number, block, self.receive_name(frame))
        self.egress.append((lane_number, frame.tag, frame.initiator))

    # transmit path

    def dut_frame(self, tag, words):
        if not HEADER_WORDS <= words <= HEADER_WORDS + MAX_PAYLOAD_WORDS:
            raise RuleViolation("frame length", f"{words} words")
        decision = self.lookup(tag)
        if decision.drop:
            self.dropped += 1
            return decision
        frame = Frame(tag, self.ingress_seq[tag], decision.initiator, words)
        self.ingress_seq[tag] += 1
        self.ingress_waiting.append((decision.lane, frame))
        self.admit()
        return decision

    def admit(self):
        # ingress is in order, so a frame without blocks holds back the ones behind it
        while self.ingress_waiting:
            lane_number, frame = self.ingress_waiting[0]
            count = blocks_for(frame.words)
            if not self.tx_pool.reserve(lane_number, count):
                return
            for _ in range(count):
                frame.blocks.append(self.tx_pool.take(lane_number, frame.name))
            self.lanes[lane_number].transmit.append(frame)
            self.ingress_waiting.popleft()

    def send(self, lane_number):
        """The lane sends its oldest frame, opening or refusing as the link rules say."""
        lane = self.lanes[lane_number]
        if lane.next_slot > 0 or not lane.transmit:
            return None
        frame = lane.transmit[0]
        if not lane.connected:
            self.open(lane_number, frame.initiator)
        elif lane.initiator != frame.initiator:
            return "refused"
        if frame.seq != self.acked_seq[frame.tag] + 1:
            raise RuleViolation("per-tag order",
                                f"{frame.name} sent after frame {self.acked_seq[frame.tag]}")
        self.check_owner(lane_number, frame.tag)
        lane.next_slot = 1
        self.sent.append([lane_number, frame.tag, frame.seq, frame.initiator])
        return "sent"

    def ack(self, lane_number):
        lane = self.lanes[lane_number]
        if lane.next_slot == 0:
            raise RuleViolation("ACK with no frame unanswered", f"lane {lane_number}")
        frame = lane.transmit.pop(0)
        lane.next_slot -= 1
        if frame.seq != self.acked_seq[frame.tag] + 1:
            raise RuleViolation("per-tag order",
                                f"{frame.name} acknowledged after frame {self.acked_seq[frame.tag]}")
        self.acked_seq[frame.tag] = frame.seq
        for block in frame.blocks:
            self.tx_pool.free(lane_number, block, frame.name)
        self.tag_done(frame.tag)
        self.admit()

    def nak(self, lane_number):
        lane = self.lanes[lane_number]
        if lane.next_slot == 0:
            raise RuleViolation("NAK with no frame unanswered", f"lane {lane_number}")
        lane.next_slot = 0

    def check_owner(self, lane_number, tag):
        for other, lane in enumerate(self.lanes):
            if other != lane_number and any(frame.tag == tag for frame in lane.transmit):
                raise RuleViolation("per-tag order",
                                    f"tag {tag} has frames on lanes {lane_number} and {other}")

    # whole-model checks

    def check(self):
        for number in range(NUM_LANES):
            self.rx_pool.check(number)
            self.tx_pool.check(number)
        for tag, entry in enumerate(self.tags):
            queued = sum(1 for lane in self.lanes for frame in lane.transmit if frame.tag == tag)
            waiting = sum(1 for _, frame in self.ingress_waiting if frame.tag == tag)
            if entry.pending != queued + waiting:
                raise RuleViolation("pending count",
                                    f"tag {tag} pending {entry.pending}, frames {queued + waiting}")

    # case driver

    def apply(self, event):
        operation, *arguments = event
        handler = {
            "open": self.open,
            "close": self.close,
            "link_reset": self.link_reset,
            "grant": self.grant,
            "host_frame": self.host_frame,
            "egress": self.egress_read,
            "dut_frame": self.dut_frame,
            "send": self.send,
            "ack": self.ack,
            "nak": self.nak,
        }[operation]
        result = handler(*arguments)
        self.check()
        return result


def run_case(case):
    config = case.get("config", {})
    adapter = Adapter(rx_cap=config.get("rx_cap", CAP_RESET),
                      tx_cap=config.get("tx_cap", CAP_RESET),
                      lane_enable=config.get("lane_enable", 0xFF))
    results = [adapter.apply(event) for event in case["events"]]
    return adapter, results
