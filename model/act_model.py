#!/usr/bin/env python3
import argparse
import random
from dataclasses import dataclass, field

HANDLES = 1024
TARGETS = 512
WINDOWS = 32
MAX_FRAGMENTS = 64
COOKIE_MASK = (1 << 25) - 1
FLUSH_PENDING = 8
REQUEST_BUFFER = 2
COUNTER_MAX = (1 << 32) - 1

STATUS_DONE = 0
STATUS_RELEASED = 1
STATUS_MALFORMED = 2

KIND_TARGET = 0
KIND_WINDOW = 1


# sec-ded code of the handle state word

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]


def ecc_encode(data):
    codeword = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            codeword |= 1 << position
    check = 0
    for k in range(6):
        parity = 0
        for position in range(1, 64):
            if position & (1 << k):
                parity ^= (codeword >> position) & 1
        check |= parity << k
    overall = bin(data).count("1") & 1
    overall ^= bin(check).count("1") & 1
    return data | (check << 57) | (overall << 63)


def ecc_decode(word):
    data = word & ((1 << 57) - 1)
    check = (word >> 57) & 0x3F
    syndrome = (ecc_encode(data) >> 57) & 0x3F
    syndrome ^= check
    parity = bin(word).count("1") & 1
    if syndrome == 0 and parity == 0:
        return data, "clean"
    if parity == 1:
        if syndrome == 0:
            return data, "corrected"
        if syndrome & (syndrome - 1):
            bit = DATA_POSITIONS.index(syndrome)
            return data ^ (1 << bit), "corrected"
        return data, "corrected"
    return data, "double"


# state word fields

@dataclass
class HandleState:
    open: bool = False
    local: int = 0
    remote: int = 0
    target: int = 0
    window: int = 0
    epoch_target: int = 0
    epoch_window: int = 0
    retransmitted: bool = False
    cookie: int = 0
    acks: int = 0
    inject_mask: int = 0
    damage: int = 0

    def pack(self):
        word = int(self.open)
        word |= self.local << 1
        word |= self.remote << 8
        word |= self.target << 15
        word |= self.window << 24
        word |= self.epoch_target << 29
        word |= self.epoch_window << 30
        word |= int(self.retransmitted) << 31
        word |= self.cookie << 32
        return word

    def unpack(self, word):
        self.open = bool(word & 1)
        self.local = (word >> 1) & 0x7F
        self.remote = (word >> 8) & 0x7F
        self.target = (word >> 15) & 0x1FF
        self.window = (word >> 24) & 0x1F
        self.epoch_target = (word >> 29) & 1
        self.epoch_window = (word >> 30) & 1
        self.retransmitted = bool((word >> 31) & 1)
        self.cookie = (word >> 32) & COOKIE_MASK


# event and record formats at the pins

def tx_open(handle, count, target, window, cookie):
    return handle | 1 << 10 | (count & 0x7F) << 11 | target << 18 | window << 27 | cookie << 32


def tx_sent(handle, cookie):
    return handle | cookie << 32


def rx_event(handle, index, cookie):
    return handle | index << 10 | cookie << 32


def completion(handle, cookie=0, target=0, retransmitted=False, error=False,
               window_held=False, target_held=False):
    word = handle | cookie << 10 | target << 35 | int(retransmitted) << 44 | int(error) << 45
    return word | int(window_held) << 46 | int(target_held) << 47


def flush_request(kind, obj, tag):
    return obj | kind << 9 | tag << 10


def flush_response(kind, tag, status):
    return status | kind << 9 | tag << 10


@dataclass
class PendingFlush:
    tag: int
    kind: int
    obj: int
    epoch: int
    released: bool = False
    owed: int = 0


@dataclass
class Tracker:
    handles: list = field(default_factory=lambda: [HandleState() for _ in range(HANDLES)])
    target_epoch: list = field(default_factory=lambda: [0] * TARGETS)
    window_epoch: list = field(default_factory=lambda: [0] * WINDOWS)
    target_count: list = field(default_factory=lambda: [[0, 0] for _ in range(TARGETS)])
    window_count: list = field(default_factory=lambda: [[0, 0] for _ in range(WINDOWS)])
    pending: list = field(default_factory=list)
    buffered: list = field(default_factory=list)
    completions: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    proto_errors: int = 0
    stale: int = 0
    ecc_corrected: int = 0
    ecc_uncorrected: int = 0
    ecc_status: int = 0

    # one clock edge: events taken at one edge apply in the order tx, rx, rt, then the flush

    def step(self, tx=None, rx=None, rt=None, flreq=None):
        if tx is not None:
            self.transmit(tx)
            self.write_back(tx & 0x3FF)
        if rx is not None:
            self.acknowledge(rx)
            self.write_back(rx & 0x3FF)
        if rt is not None:
            self.resend(rt)
            self.write_back(rt & 0x3FF)
        if flreq is not None:
            self.flush(flreq)
        self.answer_flushes()

    def count(self, counter):
        setattr(self, counter, min(getattr(self, counter) + 1, COUNTER_MAX))

    # ecc on the read of a handle, returns false when the event is dropped
    # the target-held and window-held flags beside the macro survive a double-bit error
    # damage holds the mask written into the check field, and a mask of odd weight above one
    # is miscorrected into a data bit as the decoder would

    def read_state(self, handle):
        state = self.handles[handle]
        if not state.damage:
            return True
        data, outcome = ecc_decode(ecc_encode(state.pack()) ^ state.damage << 57)
        state.damage = 0
        if outcome == "corrected":
            self.count("ecc_corrected")
            state.unpack(data)
        elif outcome == "double":
            self.count("ecc_uncorrected")
            if not state.open:
                return True
            if not self.ecc_status & (1 << 31):
                self.ecc_status = handle | 1 << 31
            self.completions.append(completion(handle, error=True, window_held=state.remote > 0,
                                               target_held=state.local > 0))
            self.handles[handle] = HandleState(inject_mask=state.inject_mask)
            return False
        return True

    # every event writes its state word back, whatever the outcome
    def write_back(self, handle):
        state = self.handles[handle]
        if state.inject_mask:
            state.damage = state.inject_mask
            state.inject_mask = 0

    def transmit(self, data):
        handle = data & 0x3FF
        if not self.read_state(handle):
            return
        state = self.handles[handle]
        if (data >> 10) & 1:
            count = (data >> 11) & 0x7F
            target = (data >> 18) & 0x1FF
            window = (data >> 27) & 0x1F
            cookie = (data >> 32) & COOKIE_MASK
            if state.open or count == 0 or count > MAX_FRAGMENTS:
                self.count("proto_errors")
                return
            epoch_target = self.target_epoch[target] ^ self.waiting(KIND_TARGET, target)
            epoch_window = self.window_epoch[window] ^ self.waiting(KIND_WINDOW, window)
            self.target_count[target][epoch_target] += 1
            self.window_count[window][epoch_window] += 1
            mask = state.inject_mask
            self.handles[handle] = HandleState(
                open=True, local=count, remote=count, target=target, window=window,
                epoch_target=epoch_target, epoch_window=epoch_window, cookie=cookie,
                acks=(((1 << MAX_FRAGMENTS) - 1) >> count) << count, inject_mask=mask)
            return
        cookie = (data >> 32) & COOKIE_MASK
        if state.open and state.cookie != cookie:
            self.count("stale")
            return
        if not state.open or state.local == 0:
            self.count("proto_errors")
            return
        state.local -= 1
        if state.local == 0:
            self.target_count[state.target][state.epoch_target] -= 1
            if state.remote == 0:
                self.close(handle)

    # a handle closes when both counts are zero, at whichever completion comes last
    def close(self, handle):
        state = self.handles[handle]
        self.completions.append(completion(handle, state.cookie, state.target, state.retransmitted))
        state.open = False

    def remote_event(self, data):
        handle = data & 0x3FF
        index = (data >> 10) & 0x3F
        cookie = (data >> 32) & COOKIE_MASK
        if not self.read_state(handle):
            return None
        state = self.handles[handle]
        if not state.open or state.cookie != cookie or (state.acks >> index) & 1:
            self.count("stale")
            return None
        return state, handle, index

    def acknowledge(self, data):
        found = self.remote_event(data)
        if found is None:
            return
        state, handle, index = found
        state.acks |= 1 << index
        state.remote -= 1
        if state.remote == 0:
            self.window_count[state.window][state.epoch_window] -= 1
            if state.local == 0:
                self.close(handle)

    def resend(self, data):
        found = self.remote_event(data)
        if found is None:
            return
        state, handle, _ = found
        state.retransmitted = True

    # flushes

    def flush(self, data):
        obj = data & 0x1FF
        kind = (data >> 9) & 1
        tag = (data >> 10) & 0x3F
        if kind == KIND_WINDOW and obj >= WINDOWS and not self.buffered:
            self.responses.append(flush_response(kind, tag, STATUS_MALFORMED))
            return
        if len(self.buffered) >= REQUEST_BUFFER:
            raise ValueError("flush accepted with the request buffer full")
        self.buffered.append(PendingFlush(tag, kind, obj, 0))
        self.take_flushes()

    # the head of the request buffer is taken when its object has no flush pending and the table has room
    def take_flushes(self):
        while self.buffered:
            flush = self.buffered[0]
            if flush.kind == KIND_WINDOW and flush.obj >= WINDOWS:
                self.responses.append(flush_response(flush.kind, flush.tag, STATUS_MALFORMED))
                self.buffered.pop(0)
                continue
            busy = any(p.kind == flush.kind and p.obj == flush.obj for p in self.pending)
            if busy or len(self.pending) >= FLUSH_PENDING:
                return
            epochs = self.window_epoch if flush.kind == KIND_WINDOW else self.target_epoch
            flush.epoch = epochs[flush.obj]
            epochs[flush.obj] ^= 1
            counts = self.window_count if flush.kind == KIND_WINDOW else self.target_count
            counts[flush.obj][flush.epoch] -= flush.owed
            flush.released = flush.owed > 0
            self.pending.append(self.buffered.pop(0))

    # an open accepted after a waiting flush of its object counts after it, unless the object
    # still has a flush pending, whose epoch the open would otherwise join
    def waiting(self, kind, obj):
        if any(p.kind == kind and p.obj == obj for p in self.pending):
            return 0
        return int(any(b.kind == kind and b.obj == obj for b in self.buffered))

    def flush_count(self, flush):
        counts = self.window_count if flush.kind == KIND_WINDOW else self.target_count
        return counts[flush.obj][flush.epoch]

    def answer_flushes(self):
        answered = True
        while answered:
            answered = False
            for flush in list(self.pending):
                if self.flush_count(flush) == 0:
                    status = STATUS_RELEASED if flush.released else STATUS_DONE
                    self.responses.append(flush_response(flush.kind, flush.tag, status))
                    self.pending.remove(flush)
                    answered = True
            self.take_flushes()

    def can_take_flush(self):
        return len(self.buffered) < REQUEST_BUFFER

    # axi4-lite commands

    def inject(self, handle, mask):
        self.handles[handle].inject_mask = mask & 0x7F

    # a release goes to the oldest unanswered flush of its object, and waits with it in the buffer
    def release(self, kind, obj):
        for flush in self.pending:
            if flush.kind == kind and flush.obj == obj:
                counts = self.window_count if kind == KIND_WINDOW else self.target_count
                counts[obj][flush.epoch] -= 1
                flush.released = True
                self.answer_flushes()
                return
        for flush in self.buffered:
            if flush.kind == kind and flush.obj == obj:
                flush.owed += 1
                return


# random event vectors for the bench

def random_groups(seed, groups):
    rng = random.Random(seed)
    pool = rng.sample(range(HANDLES), 40)
    tracker = Tracker()
    result = []
    for _ in range(groups):
        chosen = rng.sample(pool, 3)
        events = [None, None, None]
        if rng.random() < 0.85:
            handle = chosen[0]
            state = tracker.handles[handle]
            if not state.open or rng.random() < 0.03:
                count = rng.choice([1, 1, 2, 3, 4, 5, 8, 8, 64, 0, 65, 127])
                events[0] = tx_open(handle, count, rng.randrange(TARGETS), rng.randrange(WINDOWS),
                                    rng.randrange(1 << 25))
            else:
                cookie = state.cookie
                if rng.random() < 0.04:
                    cookie ^= 1 << rng.randrange(25)
                events[0] = tx_sent(handle, cookie)
        for lane in (1, 2):
            if rng.random() < 0.25:
                continue
            handle = chosen[lane]
            busy = [h for h in pool if tracker.handles[h].open and h not in chosen]
            if busy and rng.random() < 0.8:
                handle = rng.choice(busy)
                chosen[lane] = handle
            state = tracker.handles[handle]
            sent = [i for i in range(64) if not (state.acks >> i) & 1]
            cookie = state.cookie
            if not sent or rng.random() < 0.1:
                index = rng.randrange(64)
            else:
                index = rng.choice(sent)
            if rng.random() < 0.04:
                cookie ^= 1 << rng.randrange(25)
            events[lane] = rx_event(handle, index, cookie) | (rng.randrange(1 << 16) << 16)
        tracker.step(tx=events[0], rx=events[1], rt=events[2])
        gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
        result.append((gap, events[0], events[1], events[2]))
    return result


def write_vectors(path, seed, groups):
    tracker = Tracker()
    events = random_groups(seed, groups)
    for _, tx, rx, rt in events:
        tracker.step(tx=tx, rx=rx, rt=rt)
    words = []
    header = len(events) | len(tracker.completions) << 32
    header |= tracker.proto_errors << 64 | tracker.stale << 96
    words.append(header)
    for gap, tx, rx, rt in events:
        valid = int(tx is not None) | int(rx is not None) << 1 | int(rt is not None) << 2
        control = valid | gap << 8
        words.append(control << 192 | (tx or 0) << 128 | (rx or 0) << 64 | (rt or 0))
    words.extend(tracker.completions)
    with open(path, "w") as handle:
        handle.write(f"// generated by model/act_model.py --vectors {path} --seed {seed} --groups {groups}\n")
        handle.write("// word 0: groups, completions, protocol errors, stale events (32 bits each)\n")
        handle.write("// words 1 to groups: {gap, valid[2:0]} tx rx rt, then the expected completions\n")
        for word in words:
            handle.write(f"{word:064x}\n")
    return tracker


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", default="tests/cases/act_events.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=800)
    arguments = parser.parse_args()
    tracker = write_vectors(arguments.vectors, arguments.seed, arguments.groups)
    print(f"{len(tracker.completions)} completions, {tracker.proto_errors} protocol errors, "
          f"{tracker.stale} stale events")


if __name__ == "__main__":
    main()
