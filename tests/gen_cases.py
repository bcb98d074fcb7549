#!/usr/bin/env python3
"""Writes the stimulus and expected streams of every testbench run to tests/cases/."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import oqu_model as oqu  # noqa: E402
from oqu_model import make_item, make_plane  # noqa: E402

MAGIC = 0x4F515443
WORD_BITS = 384

# configuration flags
FLAG_HAZARD = 1
FLAG_WORKLOAD = 2
FLAG_QUERY_RATE = 4

# work item entry flags
WI_BURST = 1
WI_WINDOW = 2
WI_EARLY = 4
WI_RATE = 8

HOLD = 0xFFFF
OUTSTANDING = oqu.CREDITS + oqu.RESULT_FIFO_PLACES
# cycles from an end marker's acceptance until its credit can be taken again, at most
CREDIT_ROUND_TRIP = 12
QUIET_SETTLE = 20
TABLE_READ_BOUND = 32


def field(value, low, width):
    if value < 0 or value >= (1 << width):
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return value << low


class Run:
    """Streams of one run, built in the order the unit sees its requests."""

    def __init__(self, name, seed, wi_gap=0, pl_gap=0, ld_gap=0, res_stall=0, st_stall=0, flags=0,
                 watchdog_us=0):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = oqu.OquModel()
        self.config = dict(wi_gap=wi_gap, pl_gap=pl_gap, ld_gap=ld_gap,
                           res_stall=res_stall, st_stall=st_stall, flags=flags, watchdog_us=watchdog_us)
        self.wi = []
        self.pl = []
        self.ld = []
        self.st = []
        self.res = []
        self.ahb = []
        self.need_ahb = 0
        self.hold_results = False
        self.hold_stores = False
        self.segment_res = 0
        self.segment_st = 0
        self.end_markers = 0
        self.last_tile_op = False
        self.planes_loaded = set()
        self.holding_unknown = False
        # accesses wait for the unit to settle unless a section has no traffic
        self.quiet = True
        # a TABLE_HI write racing merges into its entry
        self.race = None

    # plane records

    def plane(self, index, data, burst=False):
        self.pl.append(data
                       | field(index, 128, 7)
                       | field(len(self.wi), 136, 16)
                       | field(1 if burst else 0, 152, 1))
        self.model.plane_record(index, data)
        self.planes_loaded.add(index)

    # work items

    def item(self, data, burst=False, gap=0, window=False, early=False, rate=False, load=None, repeat=1):
        flags = ((WI_BURST if burst else 0) | (WI_WINDOW if window else 0)
                 | (WI_EARLY if early else 0) | (WI_RATE if rate else 0))
        self.wi.append(data
                       | field(len(self.pl), 72, 16)
                       | field(self.need_ahb, 88, 16)
                       | field(gap, 104, 8)
                       | field(flags, 112, 8)
                       | field(repeat - 1, 120, 32))
        if load is not None:
            for beat, last in load:
                self.ld.append(beat | field(last, 128, 1))
        if repeat > 1:
            # only an item that leaves nothing but the item count behind is repeated
            fields = oqu.decode_item(data)
            if fields["tile_op"] or fields["cov"] or fields["qbeg"] or fields["qend"]:
                raise ValueError("%s: a repeated item must be a block with no samples and no markers" % self.name)
            self.model.item_count = (self.model.item_count + repeat - 1) & oqu.MASK32
        results, beats = self.model.item(data, load)
        for result in results:
            self.res.append([result, HOLD if self.hold_results else 0, self._race_fields(result)])
        for beat, last in beats:
            self.st.append([beat | field(last, 128, 1), HOLD if self.hold_stores else 0])
        fields = oqu.decode_item(data)
        if fields["tile_op"] == 0 and fields["qend"]:
            self.end_markers += 1
        self.last_tile_op = fields["tile_op"] != 0
        return results

    def block(self, **kwargs):
        gate = {key: kwargs.pop(key) for key in ("burst", "gap", "window", "early", "rate", "repeat")
                if key in kwargs}
        return self.item(make_item(**kwargs), **gate)

    def tile_load(self, words=None, last_at=383, burst=False):
        """words: 128 depth words; last_at: beat numbers carrying ts_ld_last."""
        if words is None:
            words = [oqu.word_from_samples([self.rng.randrange(1 << 24) for _ in range(16)])
                     for _ in range(128)]
        if isinstance(last_at, int):
            last_at = {last_at}
        beats = []
        for number in range(oqu.BEATS):
            word = words[number // 3]
            beats.append((oqu.beat_from_word(word, number % 3), 1 if number in last_at else 0))
        self.item(make_item(tile_op=oqu.TILE_LOAD, tag=self.rng.randrange(256),
                            cov=self.rng.randrange(1 << 16)), burst=burst, load=beats)

    def tile_clear(self, burst=False):
        self.item(make_item(tile_op=oqu.TILE_CLEAR, qend=1, qbeg=1, qmask=0xFFFF,
                            cov=self.rng.randrange(1 << 16)), burst=burst)

    def tile_store(self, burst=False):
        self.item(make_item(tile_op=oqu.TILE_STORE, qend=self.rng.randrange(2),
                            blk=self.rng.randrange(128)), burst=burst)

    # result and store back-pressure held until an AHB access completes

    def hold(self, results=True, stores=False):
        self.hold_results = results
        self.hold_stores = stores

    def release(self):
        done = len(self.ahb)
        for entry in self.res[self.segment_res:]:
            if entry[1] == HOLD:
                entry[1] = done
        for entry in self.st[self.segment_st:]:
            if entry[1] == HOLD:
                entry[1] = done
        self.hold_results = False
        self.hold_stores = False

    def _releasable(self, stream, start):
        count = start
        for entry in stream[start:]:
            if entry[1] == HOLD or entry[1] > len(self.ahb):
                break
            count += 1
        return count

    # a TABLE_HI write racing merges into its entry

    def race_write(self, entry, data, **kwargs):
        """The write lands between any two merges of the items that follow, until race_end.

        The model applies it before them. The testbench takes each result on the entry as
        the total before it plus the merge's count, or as the written value plus the count,
        and the second only once."""
        start = self.model.table[entry]
        self.write(oqu.ADDR_TABLE + 8 * entry + 4, data, quiet=False, **kwargs)
        total = self.model.table[entry]
        self.race = dict(entry=entry, start=start, write=total, total=total, first=True)

    def _race_fields(self, result):
        race = self.race
        fields = oqu.decode_result(result)
        if race is None or fields["id"] != race["entry"]:
            return 0
        count = (fields["total"] - race["total"]) & oqu.MASK64
        race["total"] = fields["total"]
        extra = (field(1, 112, 1) | field(1 if race["first"] else 0, 113, 1) | field(count, 128, 32)
                 | field(race["start"], 160, 64) | field(race["write"], 224, 64))
        race["first"] = False
        return extra

    def race_end(self):
        """The entry's total now depends on where the write landed: the next reads of it
        are checked by the testbench, and a quiet write sets it again for the model."""
        entry = self.race["entry"]
        self.race = None
        self.read(oqu.ADDR_TABLE + 8 * entry, race=True)
        self.read(oqu.ADDR_TABLE + 8 * entry + 4, race=True)
        self.write(oqu.ADDR_TABLE + 8 * entry, self.rng.randrange(1 << 32))
        self.write(oqu.ADDR_TABLE + 8 * entry + 4, self.rng.randrange(1 << 32))

    # AHB accesses

    def ahb_access(self, address, write=False, data=0, size=2, quiet=None, mask=0xFFFFFFFF,
                   expect_error=None, allow_error=False, stall=False, poll=False, unbounded=False,
                   wait_items=None, settle=None, wait_ready=None, reset_kind=0, reset_delay=0,
                   reset_length=0, alternative=None, next_segment=None, offer_in_init=False,
                   expect=None, pending=None, racy=False, racy_high=False, tile_active=0, race=False):
        wait_results = 0
        wait_st = 0
        wait_ld = 0
        if quiet is None:
            quiet = self.quiet
        if quiet:
            wait_results = self._releasable(self.res, self.segment_res)
            wait_st = self._releasable(self.st, self.segment_st)
            wait_ld = len(self.ld)
            if pending is None:
                pending = len(self.res) - wait_results
            self.model.result_count = (wait_results - self.segment_res) & oqu.MASK32
            if wait_items is None:
                wait_items = len(self.wi)
            if settle is None:
                settle = QUIET_SETTLE
            if wait_ready is None:
                # wi_ready stays low with every credit taken or a store held
                wait_ready = pending < OUTSTANDING and wait_st == len(self.st)
        else:
            pending = pending or 0
            if wait_items is None:
                wait_items = 0
            settle = settle or 0
            wait_ready = bool(wait_ready)

        if write:
            response = self.model.ahb_write(address, data, size)
            read_value = 0
            mask = 0
        else:
            read_value, response = self.model.ahb_read(address, size, pending_results=pending,
                                                       tile_active=tile_active)
            if expect is not None:
                read_value = expect
        high_word = 0
        if racy:
            # a read racing merges: the bench accepts the total after any whole number of them
            index = (address - oqu.ADDR_TABLE) // 8
            high_word = self.model.table[index] >> 32
        if expect_error is None:
            expect_error = response == oqu.ERROR
        if expect_error:
            mask = 0
        if stall:
            read_value = 0
        entry = (field(data & oqu.MASK32, 0, 32)
                 | field(read_value, 32, 32)
                 | field(mask, 64, 32)
                 | field(address, 96, 12)
                 | field(1 if write else 0, 108, 1)
                 | field(size, 109, 3)
                 | field(1 if expect_error else 0, 112, 1)
                 | field(1 if allow_error else 0, 113, 1)
                 | field(1 if stall else 0, 114, 1)
                 | field(1 if poll else 0, 115, 1)
                 | field(1 if unbounded else 0, 116, 1)
                 | field(1 if quiet else 0, 117, 1)
                 | field(reset_kind, 118, 2)
                 | field(reset_delay, 120, 8)
                 | field(reset_length, 128, 8)
                 | field(wait_items, 136, 16)
                 | field(wait_results, 152, 16)
                 | field(wait_st, 168, 16)
                 | field(settle & 0xFFFF, 184, 16)
                 | field(wait_ld, 200, 16)
                 | field(1 if wait_ready else 0, 216, 1)
                 | field(1 if offer_in_init else 0, 217, 1)
                 | field(1 if alternative is not None else 0, 218, 1)
                 | field(1 if racy else 0, 219, 1)
                 | field(1 if racy_high else 0, 220, 1)
                 | field(1 if race else 0, 221, 1)
                 | field(((alternative or 0) | high_word) & oqu.MASK32, 224, 32)
                 | field(len(self.res) if racy else 0, 336, 16)
                 | field(settle >> 16, 352, 16))
        if next_segment is not None:
            wi_next, pl_next, res_next, st_next, ld_next = next_segment
            entry |= (field(wi_next, 256, 16) | field(pl_next, 272, 16)
                      | field(res_next, 288, 16) | field(st_next, 304, 16) | field(ld_next, 320, 16))
        self.ahb.append(entry)
        if quiet:
            self.need_ahb = len(self.ahb)
        return read_value

    def read(self, address, **kwargs):
        table = oqu.ADDR_TABLE <= (address & 0xFFC) < oqu.ADDR_TABLE + 0x200
        if table and address & 4 and self.holding_unknown and not (kwargs.get("racy_high") or kwargs.get("race")):
            raise ValueError("%s: high word read after a racing low read" % self.name)
        if table and not address & 4 and kwargs.get("size", 2) == 2:
            self.holding_unknown = bool(kwargs.get("racy") or kwargs.get("race"))
        return self.ahb_access(address, **kwargs)

    def write(self, address, data, **kwargs):
        return self.ahb_access(address, write=True, data=data, **kwargs)

    def barrier(self):
        """Makes the following items wait for every AHB access so far."""
        self.need_ahb = len(self.ahb)

    def check_counters(self, stall=True):
        self.read(oqu.ADDR_ITEM_COUNT)
        self.read(oqu.ADDR_RESULT_COUNT)
        if stall:
            self.read(oqu.ADDR_STALL_COUNT, stall=True)
        self.read(oqu.ADDR_STATUS)

    def check_table(self, entries=None):
        for entry in (range(64) if entries is None else entries):
            self.read(oqu.ADDR_TABLE + 8 * entry)
            self.read(oqu.ADDR_TABLE + 8 * entry + 4)

    # rst_n in the middle of a run

    def clk_reset_during(self, address, wait_items, delay, length=6, offer_in_init=True, write_data=None):
        """rst_n pulse during a read of address, or a write of write_data to it, issued once
        wait_items items are taken.

        Everything placed after this call belongs to the next segment. Results
        and store beats of the old segment may arrive only in part."""
        next_segment = (len(self.wi), len(self.pl), len(self.res), len(self.st), len(self.ld))
        if write_data is None:
            expect, _ = self.model.ahb_read(address)
            self.model.reset_clk()
            self.ahb_access(address, quiet=False, wait_items=wait_items, allow_error=True,
                            reset_kind=1, reset_delay=delay, reset_length=length,
                            next_segment=next_segment, offer_in_init=offer_in_init, expect=expect)
        else:
            # the write may or may not land before the reset, which clears it either way
            self.ahb_access(address, write=True, data=write_data, quiet=False, wait_items=wait_items,
                            allow_error=True, reset_kind=1, reset_delay=delay, reset_length=length,
                            next_segment=next_segment, offer_in_init=offer_in_init)
            self.model.reset_clk()
        self.segment_res = len(self.res)
        self.segment_st = len(self.st)
        self.end_markers = 0
        self.planes_loaded = set()
        # the first access after rst_n waits for initialization
        self.read(oqu.ADDR_ID, quiet=False, poll=True)

    def hclk_then_clk_reset(self, address, wait_items, delay):
        """hresetn cuts a read, and rst_n follows as hresetn rises."""
        self.model.reset_clk()
        next_segment = (len(self.wi), len(self.pl), len(self.res), len(self.st), len(self.ld))
        self.ahb_access(address, quiet=False, wait_items=wait_items, unbounded=True, reset_kind=3,
                        reset_delay=delay, reset_length=3, next_segment=next_segment)
        self.segment_res = len(self.res)
        self.segment_st = len(self.st)
        self.end_markers = 0
        self.planes_loaded = set()
        self.read(oqu.ADDR_ID, quiet=False, poll=True)

    # random content

    def random_plane(self, kind=None):
        rng = self.rng
        kind = kind if kind is not None else rng.choice("cssssge")
        func = rng.randrange(8)
        zwrite = 1 if rng.random() < 0.8 else 0
        spare = rng.randrange(1 << 28)
        if kind == "c":
            level = rng.choice([0, 1, 0x400000, 0x800000, 0xFFFFFE, 0xFFFFFF, rng.randrange(1 << 24)])
            z0 = (min(level, 0x7FFFFF) << 8) | rng.randrange(256)
            return make_plane(z0, 0, 0, func, zwrite, spare)
        if kind == "e":
            return make_plane(rng.randrange(1 << 32), rng.randrange(1 << 32), rng.randrange(1 << 32),
                              func, zwrite, spare)
        if kind == "g":
            z0 = rng.randrange(-(1 << 20), 1 << 20)
            return make_plane(z0, rng.randrange(-(1 << 12), 1 << 12), rng.randrange(-(1 << 12), 1 << 12),
                              func, zwrite, spare)
        z0 = rng.randrange(1 << 31)
        return make_plane(z0, rng.randrange(-(1 << 18), 1 << 18), rng.randrange(-(1 << 18), 1 << 18),
                          func, zwrite, spare)

    def random_cov(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.35:
            return 0xFFFF
        if choice < 0.45:
            return 0
        if choice < 0.6:
            return 1 << rng.randrange(16)
        return rng.randrange(1 << 16)

    def load_planes(self, count, burst=False):
        for index in self.rng.sample(range(128), count):
            self.plane(index, self.random_plane(), burst=burst)

    # output

    def write_file(self, directory):
        streams = [self.wi, self.pl, self.ld,
                   [entry[0] | field(entry[1], 129, 16) for entry in self.st],
                   [entry[0] | field(entry[1], 96, 16) | entry[2] for entry in self.res],
                   self.ahb]
        for entry in self.res + self.st:
            if entry[1] == HOLD:
                raise ValueError("%s: held output never released" % self.name)
        header_words = 4
        starts = []
        position = header_words
        for stream in streams:
            starts.append(position)
            position += len(stream)
        config = self.config
        words = [
            field(MAGIC, 0, 32) | field(position, 32, 32),
            (field(config["wi_gap"], 0, 8) | field(config["pl_gap"], 8, 8) | field(config["ld_gap"], 16, 8)
             | field(config["res_stall"], 24, 8) | field(config["st_stall"], 32, 8)
             | field(self.seed & oqu.MASK32, 40, 32) | field(config["flags"], 72, 8)
             | field(oqu.CREDITS, 80, 8) | field(oqu.RESULT_FIFO_PLACES, 88, 8)
             | field(min(1000, oqu.CREDITS * 1000 // CREDIT_ROUND_TRIP), 96, 16)
             | field(config["watchdog_us"], 112, 32)),
            0,
            0,
        ]
        for number, stream in enumerate(streams[:5]):
            words[2] |= field(starts[number], 64 * number, 32) | field(len(stream), 64 * number + 32, 32)
        words[3] = field(starts[5], 0, 32) | field(len(streams[5]), 32, 32)
        for stream in streams:
            words.extend(stream)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// tests/gen_cases.py seed %d run %s: %d items, %d plane records, "
                         "%d load beats, %d store beats, %d results, %d AHB accesses\n"
                         % (self.seed, self.name, len(self.wi), len(self.pl), len(self.ld),
                            len(self.st), len(self.res), len(self.ahb)))
            for word in words:
                if word >= (1 << WORD_BITS):
                    raise ValueError("word too wide")
                handle.write("%x\n" % word)
        return path


# Runs

def random_traffic(run, items, tile_rate=0.01, ahb_rate=0.01, hold_rate=0.0, marker_rate=0.08,
                   store_at_end=True):
    """Blocks with random markers, plane updates, tile commands and register checks."""
    rng = run.rng
    open_slots = {}
    for _ in range(items):
        roll = rng.random()
        if roll < 0.15:
            run.plane(rng.randrange(128), run.random_plane())
            if rng.random() < 0.3:
                continue
        roll = rng.random()
        if roll < tile_rate:
            op = rng.choice("lcs")
            if op == "l":
                last_at = 383 if rng.random() < 0.8 else rng.choice([{100}, set(), {200, 383}, {382}])
                run.tile_load(last_at=last_at)
            elif op == "c":
                if rng.random() < 0.5:
                    run.write(oqu.ADDR_CLEAR_DEPTH, rng.randrange(1 << 32))
                    run.barrier()
                run.tile_clear()
            else:
                run.tile_store()
            continue
        if roll < tile_rate + ahb_rate:
            ahb_random_check(run)
            continue
        if roll < tile_rate + ahb_rate + hold_rate and not run.hold_results:
            run.hold(results=True, stores=False)
            held_from = len(run.res)
            # end markers beyond the credits and FIFO places would wait at the port
            for _ in range(rng.randrange(4, 30)):
                random_block(run, open_slots, marker_rate=0.3)
                if len(run.res) - held_from >= OUTSTANDING:
                    break
            run.read(oqu.ADDR_STATUS, wait_ready=False)
            run.release()
            continue
        random_block(run, open_slots, marker_rate)
    if store_at_end:
        run.tile_store()
    run.check_counters()
    run.check_table(rng.sample(range(64), 8))


def random_block(run, open_slots, marker_rate=0.08):
    rng = run.rng
    if not run.planes_loaded:
        run.plane(rng.randrange(128), run.random_plane())
    kwargs = dict(blk=rng.randrange(128), cov=run.random_cov(),
                  plane=rng.choice(sorted(run.planes_loaded)), tag=rng.randrange(256))
    qmask = 0
    for slot in open_slots:
        if rng.random() < 0.7:
            qmask |= 1 << slot
    if rng.random() < 0.05:
        qmask ^= rng.randrange(1 << 16)
    kwargs["qmask"] = qmask
    if rng.random() < marker_rate:
        slot = rng.randrange(16)
        kwargs.update(qbeg=1, qbeg_slot=slot, qbeg_id=rng.randrange(64))
        open_slots[slot] = kwargs["qbeg_id"]
        if rng.random() < 0.5:
            kwargs["qmask"] |= 1 << slot
    if rng.random() < marker_rate:
        slot = rng.choice(sorted(open_slots)) if open_slots and rng.random() < 0.9 else rng.randrange(16)
        kwargs.update(qend=1, qend_slot=slot)
        if rng.random() < 0.7:
            open_slots.pop(slot, None)
    run.block(**kwargs)


def ahb_random_check(run):
    rng = run.rng
    choice = rng.random()
    if choice < 0.3:
        run.check_counters()
    elif choice < 0.6:
        entry = rng.randrange(64)
        run.read(oqu.ADDR_TABLE + 8 * entry)
        run.read(oqu.ADDR_TABLE + 8 * entry + 4)
    elif choice < 0.8:
        entry = rng.randrange(64)
        run.write(oqu.ADDR_TABLE + 8 * entry, rng.randrange(1 << 32))
        run.write(oqu.ADDR_TABLE + 8 * entry + 4, rng.choice([0, 0xFFFFFFFF, rng.randrange(1 << 32)]))
    else:
        run.read(oqu.ADDR_CLEAR_DEPTH)
        run.read(oqu.ADDR_ID)


def start(run, clear=True, planes=16):
    run.read(oqu.ADDR_ID)
    run.read(oqu.ADDR_STATUS)
    run.load_planes(planes)
    if clear:
        run.tile_clear()
    else:
        run.tile_load()


def build_workload(seed):
    run = Run("workload", seed, wi_gap=8, pl_gap=20, ld_gap=10, res_stall=20, st_stall=20,
              flags=FLAG_WORKLOAD)
    start(run, clear=False, planes=48)
    random_traffic(run, 3000, tile_rate=0.002, ahb_rate=0.002, marker_rate=0.1)
    return run


def build_hazard(seed):
    run = Run("hazard", seed, flags=FLAG_HAZARD)
    rng = run.rng
    run.read(oqu.ADDR_ID)
    planes = list(range(8))
    # falling depth with less, rising with greater, equal at the last value
    run.plane(0, make_plane(0xFFFF00 << 8, -0x400, -0x100, 1, 1))
    run.plane(1, make_plane(0x7FFF00 << 8, 0x300, 0x80, 3, 1))
    run.plane(2, make_plane(0x100000 << 8, 0, 0, 4, 1))
    run.plane(3, make_plane(0x200000 << 8, 0x10, 0, 2, 1))
    run.plane(4, make_plane(0x050000 << 8, 0x1000, 0x1000, 5, 1))
    run.plane(5, make_plane(0x090000 << 8, -0x20000, 0x100, 6, 1))
    run.plane(6, make_plane(0x000100 << 8, 0x800, 0x800, 7, 0))
    run.plane(7, make_plane(0x0F0000 << 8, 0x40, 0x40, 1, 1))
    for index in range(8, 24):
        run.plane(index, run.random_plane("s"))
        planes.append(index)
    run.tile_clear()
    blk = 0x5B
    for number in range(128):
        kwargs = dict(blk=blk, cov=run.random_cov() if number % 5 else 0xFFFF,
                      plane=rng.choice(planes), qmask=0x0003, tag=number)
        if number == 0:
            kwargs.update(qbeg=1, qbeg_slot=0, qbeg_id=7)
        if number % 32 == 0:
            kwargs.update(qbeg=1, qbeg_slot=1, qbeg_id=8 + number // 32)
        if number % 32 == 31:
            kwargs.update(qend=1, qend_slot=1)
        if number == 127:
            kwargs.update(qend=1, qend_slot=0)
        run.block(burst=True, window=True, **kwargs)
    run.tile_store()
    run.check_counters()
    run.check_table([7, 8, 9, 10, 11])

    # one word written and then tested after 0 to 3 idle cycles, and with other blocks between
    run.plane(40, make_plane(100 << 8, 0, 0, 7, 1))
    run.plane(41, make_plane(100 << 8, 0, 0, 2, 0))
    run.plane(42, make_plane(300 << 8, 0, 0, 7, 1))
    for spacing in range(4):
        run.tile_clear(burst=True)
        run.block(blk=0, cov=0xFFFF, plane=40, burst=True)
        run.block(blk=0, cov=0xFFFF, plane=41, qbeg=1, qbeg_slot=2, qbeg_id=12, qmask=4, qend=1,
                  qend_slot=2, tag=spacing, burst=True, gap=spacing)
    for between in range(4):
        run.tile_clear(burst=True)
        run.block(blk=17, cov=0xFFFF, plane=40, burst=True)
        for other in range(between):
            run.block(blk=18 + other, cov=0xFFFF, plane=42, burst=True)
        run.block(blk=17, cov=0xFFFF, plane=41, qbeg=1, qbeg_slot=2, qbeg_id=12, qmask=4, qend=1,
                  qend_slot=2, tag=0x10 + between, burst=True)
    run.tile_store()

    # the same with sloped planes, so every bit of every lane passes each forwarding path as 0
    # and as 1: a write with always, then equal on the same plane, after 0 to 4 other items
    pairs = []
    for number in range(12):
        plane = run.random_plane("e") if number % 3 == 0 else make_plane(
            rng.randrange(1 << 31), rng.randrange(-(1 << 20), 1 << 20), rng.randrange(-(1 << 20), 1 << 20), 0, 0)
        index = 48 + 2 * number
        run.plane(index, (plane & ~(0xF << 96)) | (0xF << 96))
        run.plane(index + 1, (plane & ~(0xF << 96)) | (0x2 << 96))
        pairs.append(index)
    # steeper planes until every bit of every lane has been 0 and 1, bit 23 included
    seen = [[0, 0] for _ in range(16)]
    while True:
        for sample in range(16):
            for index in pairs:
                depth = oqu.sample_depth(run.model.planes[index], 17, sample)
                seen[sample][0] |= ~depth & oqu.MASK24
                seen[sample][1] |= depth
        if all(zeros == oqu.MASK24 and ones == oqu.MASK24 for zeros, ones in seen):
            break
        if len(pairs) == 40:
            raise ValueError("hazard: forwarding planes leave a lane bit constant")
        plane = make_plane(rng.randrange(1 << 30, 1 << 31), rng.randrange(-(1 << 27), 1 << 27),
                           rng.randrange(-(1 << 27), 1 << 27), 0, 0)
        index = 48 + 2 * len(pairs)
        run.plane(index, (plane & ~(0xF << 96)) | (0xF << 96))
        run.plane(index + 1, (plane & ~(0xF << 96)) | (0x2 << 96))
        pairs.append(index)
    run.tile_clear(burst=True)
    for number, index in enumerate(pairs):
        for between in range(5):
            run.block(blk=17, cov=0xFFFF, plane=index, burst=True)
            for other in range(between):
                run.block(blk=18 + other, cov=0xFFFF, plane=pairs[(number + 1 + other) % len(pairs)],
                          burst=True)
            run.block(blk=17, cov=0xFFFF, plane=index + 1, qbeg=1, qbeg_slot=3, qbeg_id=13, qmask=8,
                      qend=1, qend_slot=3, tag=number, burst=True)
    # random interleaving on four blocks gives every distance
    for number in range(160):
        index = rng.choice(pairs) + rng.randrange(2)
        kwargs = dict(blk=rng.choice([17, 18, 19, 20]), cov=run.random_cov(), plane=index, qmask=8,
                      burst=True)
        if number % 8 == 7:
            kwargs.update(qend=1, qend_slot=3, tag=number)
        run.block(**kwargs)
    run.tile_store()
    return run


def build_tile(seed):
    run = Run("tile", seed, wi_gap=10, ld_gap=30, st_stall=40, res_stall=10)
    rng = run.rng
    run.read(oqu.ADDR_STATUS)
    run.load_planes(12)
    # load, store round trip with last on beat 383
    run.tile_load()
    run.tile_store()
    run.read(oqu.ADDR_STATUS)
    # a store held by ts_st_ready shows in STATUS
    run.hold(results=False, stores=True)
    run.tile_store()
    run.read(oqu.ADDR_STATUS, wait_ready=False, settle=60, tile_active=1)
    run.read(oqu.ADDR_ITEM_COUNT)
    run.release()
    run.read(oqu.ADDR_STATUS)
    # blocks between tile commands
    for _ in range(40):
        random_block(run, {}, 0.1)
    run.tile_store()
    run.tile_clear()
    for _ in range(20):
        random_block(run, {}, 0.1)
    run.tile_store()
    # early last
    run.tile_load(last_at={100, 383})
    run.read(oqu.ADDR_STATUS)
    run.write(oqu.ADDR_STATUS, 0xFFFFFFFF)
    run.read(oqu.ADDR_STATUS)
    # missing last
    run.tile_load(last_at=set())
    run.read(oqu.ADDR_STATUS)
    run.write(oqu.ADDR_STATUS, 0x00000003)
    run.read(oqu.ADDR_STATUS)
    run.write(oqu.ADDR_STATUS, 0x00000004)
    run.read(oqu.ADDR_STATUS)
    # last on beat 382 only, then one on every beat
    run.tile_load(last_at={382})
    run.tile_store()
    run.write(oqu.ADDR_STATUS, 4)
    run.read(oqu.ADDR_STATUS)
    run.tile_load(last_at=set(range(384)))
    run.read(oqu.ADDR_STATUS)
    run.write(oqu.ADDR_STATUS, 4)
    # commands back to back, blocks in between and a clear with a new value
    for _ in range(10):
        random_block(run, {}, 0.2)
    run.write(oqu.ADDR_CLEAR_DEPTH, 0xA5123456)
    run.barrier()
    run.tile_clear(burst=True)
    run.tile_store(burst=True)
    run.block(blk=3, cov=0xFFFF, plane=sorted(run.planes_loaded)[0], qbeg=1, qbeg_slot=2,
              qbeg_id=9, qmask=4, burst=True)
    run.tile_load(burst=True)
    run.block(blk=3, cov=0xFFFF, plane=sorted(run.planes_loaded)[1], qmask=4, qend=1, qend_slot=2,
              burst=True)
    run.tile_clear(burst=True)
    run.tile_clear(burst=True)
    run.tile_store(burst=True)

    # a tile command right behind a block item on block 0 acts after the item's write: a store
    # shows the item's depth, and an item before a clear or a load tests the depth it found
    for number in range(3):
        old_depth = 0x200000 + 0x1000 * number
        new_depth = old_depth + 0x10 + number
        run.plane(110, make_plane(old_depth << 8, 0, 0, 7, 1))
        run.block(blk=0, cov=0xFFFF, plane=110)
        run.block(blk=1, cov=0xFFFF, plane=110)
        run.plane(111, make_plane(new_depth << 8, 0, 0, 7, 1))
        # offered once the items ahead have left the pipeline
        run.block(blk=0, cov=0xFFFF, plane=111, gap=12)
        run.tile_store(burst=True)
        run.plane(112, make_plane(new_depth << 8, 0, 0, 2, 1))
        run.block(blk=0, cov=0xFFFF, plane=112, qbeg=1, qbeg_slot=5, qbeg_id=24 + number, qmask=1 << 5,
                  qend=1, qend_slot=5, tag=0x30 + number)
        run.tile_clear(burst=True)
        run.plane(113, make_plane(run.model.clear_depth << 8, 0, 0, 2, 1))
        run.block(blk=0, cov=0xFFFF, plane=113, qbeg=1, qbeg_slot=5, qbeg_id=27 + number, qmask=1 << 5,
                  qend=1, qend_slot=5, tag=0x40 + number)
        run.tile_load(burst=True)
        run.tile_store()
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.check_counters()
    return run


def build_planes(seed):
    run = Run("planes", seed)
    rng = run.rng
    run.read(oqu.ADDR_ID)
    for index in range(128):
        run.plane(index, run.random_plane("c"), burst=True)
    run.tile_clear(burst=True)
    run.block(blk=0, cov=0xFFFF, plane=0, qbeg=1, qbeg_slot=0, qbeg_id=1, qmask=1, burst=True)
    state = {"tag": 0, "blk": 1}

    def item(plane_index, end=False):
        # a block of its own, so the final store shows the depth each item wrote
        state["tag"] += 1
        kwargs = dict(blk=state["blk"], cov=0xFFFF, plane=plane_index, qmask=1, tag=state["tag"] & 0xFF)
        state["blk"] += 1
        if end:
            kwargs.update(qend=1, qend_slot=0)
        run.block(burst=True, **kwargs)
        if state["blk"] == 128:
            run.tile_store(burst=True)
            run.tile_clear(burst=True)
            state["blk"] = 0

    def record(plane_index):
        # always with depth write, or never, so the count and the stored depth tell the records apart
        plane = run.random_plane("s")
        function = 0xF if rng.random() < 0.75 else 0x0
        run.plane(plane_index, (plane & ~(0xF << 96)) | (function << 96), burst=True)

    for case in range(12):
        a, b = 5 + 16 * (case % 4), 9 + 16 * (case % 4)
        # records at t-2, t-1 and t
        record(a)
        record(b)
        record(b)
        item(a, end=True)
        # t-1 and t on two indices, the item on the older one
        record(a)
        record(b)
        item(a, end=True)
        # the same index twice, the newer wins
        record(a)
        record(a)
        item(a, end=True)
        record(b)
        record(a)
        record(a)
        item(a)
        # the item at t, records for its index at t+1 and t+2
        item(a)
        record(a)
        record(a)
        item(a, end=True)
        item(a)
        record(a)
        item(b)
        item(a, end=True)
        item(b)
        record(b)
        record(a)
        item(b)
        item(a)
        for _ in range(6):
            if rng.random() < 0.5:
                record(rng.choice([a, b]))
            item(rng.choice([a, b]), end=rng.random() < 0.3)
    item(5, end=True)
    run.tile_store(burst=True)
    # plane records while a store runs
    run.tile_store(burst=True)
    for index in range(16):
        record(index)
    item(3, end=True)
    run.tile_store(burst=True)
    run.check_counters()
    return run


def build_queries(seed):
    run = Run("queries", seed, wi_gap=0, res_stall=0, flags=FLAG_QUERY_RATE)
    rng = run.rng
    run.read(oqu.ADDR_ID)
    run.plane(1, make_plane(0x100000 << 8, 0x100, 0x100, 7, 0))
    run.plane(2, make_plane(0x100000 << 8, 0x100, 0x100, 1, 1))
    run.plane(3, make_plane(0x200000 << 8, 0, 0, 6, 0))
    run.tile_clear()
    run.write(oqu.ADDR_TABLE + 8 * 20, 0x89ABCDEF)
    run.write(oqu.ADDR_TABLE + 8 * 20 + 4, 0x01234567)
    run.write(oqu.ADDR_TABLE + 8 * 21, 0xFFFFFFF0)
    run.write(oqu.ADDR_TABLE + 8 * 21 + 4, 0xFFFFFFFF)

    # begin and end on every item at full rate, one id, then alternating ids
    for number in range(96):
        run.block(blk=number % 128, cov=rng.randrange(1 << 16), plane=1, qmask=1 << (number % 16),
                  qbeg=1, qbeg_slot=number % 16, qbeg_id=30, qend=1, qend_slot=number % 16,
                  tag=number, burst=True, rate=True)
    for number in range(96):
        run.block(blk=number % 128, cov=rng.randrange(1 << 16), plane=1, qmask=0xFFFF,
                  qbeg=1, qbeg_slot=3, qbeg_id=31 + number % 2, qend=1, qend_slot=3,
                  tag=number, burst=True, rate=True)
    run.check_table([30, 31, 32])
    run.check_counters()

    # AHB table reads while a merge enters the table every cycle
    first = len(run.wi)
    for number in range(400):
        run.block(blk=rng.randrange(128), cov=rng.randrange(1 << 16), plane=1, qmask=1 << (number % 2),
                  qbeg=1, qbeg_slot=number % 2, qbeg_id=33 + number % 3, qend=1, qend_slot=number % 2,
                  tag=number, burst=True)
    for number in range(6):
        run.read(oqu.ADDR_TABLE + 8 * 20, quiet=False, wait_items=first + 10 + 25 * number)
        run.read(oqu.ADDR_TABLE + 8 * 20 + 4, quiet=False, wait_items=first + 10 + 25 * number)
        run.read(oqu.ADDR_TABLE + 8 * 21, quiet=False, wait_items=first + 10 + 25 * number)
    run.read(oqu.ADDR_TABLE + 8 * 21 + 4)
    run.check_table([20, 21, 33, 34, 35])

    # one-block queries on id 0, back to back, with an item between, and after a write of the entry
    for number in range(24):
        run.block(blk=number, cov=rng.randrange(1 << 16), plane=1, qmask=1 << 10, qbeg=1, qbeg_slot=10,
                  qbeg_id=0, qend=1, qend_slot=10, tag=number, burst=True)
    for number in range(24):
        run.block(blk=number, cov=rng.randrange(1 << 16), plane=1, qmask=1 << 10, qbeg=1, qbeg_slot=10,
                  qbeg_id=0, qend=1, qend_slot=10, tag=number, burst=True)
        run.block(blk=number, cov=0xFFFF, plane=1, qmask=1 << 11, burst=True)
    run.write(oqu.ADDR_TABLE, 0x000000FF)
    run.write(oqu.ADDR_TABLE + 4, 0x00000100)
    for number in range(8):
        run.block(blk=number, cov=rng.randrange(1 << 16), plane=1, qmask=1 << 10, qbeg=1, qbeg_slot=10,
                  qbeg_id=0, qend=1, qend_slot=10, tag=number, burst=True)
    run.check_table([0])

    # table reads of the entry being merged, with an end marker on every item
    run.write(oqu.ADDR_TABLE + 8 * 36, 0xFFFFF000)
    run.write(oqu.ADDR_TABLE + 8 * 36 + 4, 0x00000007)
    first = len(run.wi)
    for number in range(6):
        run.read(oqu.ADDR_TABLE + 8 * 36, quiet=False, wait_items=first + 5 + 30 * number, racy=True)
        run.read(oqu.ADDR_TABLE + 8 * 36 + 4, quiet=False, wait_items=first + 5 + 30 * number, racy_high=True)
    for number in range(200):
        run.block(blk=rng.randrange(128), cov=rng.randrange(1 << 16), plane=1, qmask=1 << 12, qbeg=1,
                  qbeg_slot=12, qbeg_id=36, qend=1, qend_slot=12, tag=number, burst=True)
    run.check_table([36])

    # 64-bit writes of the entry being merged, with an end marker on every item: each write
    # lands once, between two merges
    for number, entry in enumerate((37, 38, 39)):
        run.write(oqu.ADDR_TABLE + 8 * entry, rng.randrange(1 << 32))
        first = len(run.wi)
        run.race_write(entry, 0x00050000 + number, wait_items=first + 8 + 12 * number)
        for index in range(120):
            run.block(blk=rng.randrange(128), cov=rng.randrange(1, 1 << 16), plane=1, qmask=1 << 14, qbeg=1,
                      qbeg_slot=14, qbeg_id=entry, qend=1, qend_slot=14, tag=index, burst=True)
        run.race_end()
    run.check_table([37, 38, 39])

    # wrap of the 64-bit total
    run.block(blk=9, cov=0xFFFF, plane=1, qmask=0x10, qbeg=1, qbeg_slot=4, qbeg_id=21, qend=1,
              qend_slot=4, tag=0xAA)
    run.check_table([21])

    # second end marker without a new begin
    run.block(blk=4, cov=0xFFFF, plane=1, qmask=0x20, qbeg=1, qbeg_slot=5, qbeg_id=40)
    for _ in range(18):
        run.block(blk=rng.randrange(128), cov=rng.randrange(1 << 16), plane=1, qmask=0x20)
    run.block(blk=5, cov=0xFFFF, plane=1, qmask=0x20, qend=1, qend_slot=5, tag=1)
    for _ in range(12):
        run.block(blk=rng.randrange(128), cov=rng.randrange(1 << 16), plane=1, qmask=0x20)
    run.block(blk=6, cov=0x00FF, plane=1, qmask=0x00, qend=1, qend_slot=5, tag=2)
    run.block(blk=6, cov=0x0F0F, plane=1, qmask=0x20, qend=1, qend_slot=5, tag=3)
    # end on a slot never begun merges into entry 0; begin and end in one item without the mask bit
    run.block(blk=7, cov=0xFFFF, plane=1, qmask=0x8000, qend=1, qend_slot=15, tag=4)
    run.block(blk=7, cov=0xFFFF, plane=1, qmask=0x0000, qbeg=1, qbeg_slot=6, qbeg_id=41, qend=1,
              qend_slot=6, tag=5)
    # a begin discards what the slot held
    run.block(blk=8, cov=0xFFFF, plane=1, qmask=0x80, qbeg=1, qbeg_slot=7, qbeg_id=42)
    run.block(blk=8, cov=0xFFFF, plane=1, qmask=0x80, qbeg=1, qbeg_slot=7, qbeg_id=43)
    run.block(blk=8, cov=0xFFFF, plane=1, qmask=0x80, qend=1, qend_slot=7, tag=6)
    run.check_table([0, 40, 41, 42, 43])

    # credit exhaustion with res_ready held low, then released
    run.check_counters()
    run.hold(results=True)
    for number in range(OUTSTANDING + 2):
        run.block(blk=number, cov=0xFFFF, plane=2, qmask=1 << 8, qbeg=1, qbeg_slot=8, qbeg_id=44 + number % 4,
                  qend=1, qend_slot=8, tag=0x40 + number, burst=True)
    # every credit and FIFO place is taken, and the last two wait at the port
    run.read(oqu.ADDR_STATUS, wait_items=len(run.wi) - 2, wait_ready=False, settle=40, pending=OUTSTANDING)
    run.read(oqu.ADDR_ITEM_COUNT, quiet=False, wait_items=len(run.wi) - 2, settle=10,
             expect=run.model.item_count - 2)
    run.release()
    run.check_counters()
    run.check_table([44, 45, 46, 47])

    # the same with a slow reader
    run.hold(results=True)
    for number in range(20):
        run.block(blk=number, cov=rng.randrange(1 << 16), plane=3, qmask=1 << 9, qbeg=1, qbeg_slot=9,
                  qbeg_id=50, qend=1, qend_slot=9, tag=number, burst=True)
    run.release()
    run.check_counters()

    # every slot counts to 2^19 - 1, so the 16 ends carry bits 18 to 0 through every merge queue place
    for slot in range(16):
        run.block(blk=slot, cov=0, plane=1, qbeg=1, qbeg_slot=slot, qbeg_id=56 + slot % 8, burst=True)
    for number in range(32767):
        run.block(blk=number % 128, cov=0xFFFF, plane=1, qmask=0xFFFF, burst=True)
    run.block(blk=0, cov=0x7FFF, plane=1, qmask=0xFFFF, burst=True)
    for slot in range(16):
        run.block(blk=slot, cov=0, plane=1, qend=1, qend_slot=slot, tag=0x80 + slot, burst=True)
    run.check_table(range(56, 64))

    # enough one-block queries for seq to wrap at 2^13
    while len(run.res) < 8192 + 64:
        number = len(run.res)
        run.block(blk=number % 128, cov=rng.randrange(1 << 16), plane=1, qmask=1 << 13, qbeg=1, qbeg_slot=13,
                  qbeg_id=51 + number % 4, qend=1, qend_slot=13, tag=number, burst=True)
    run.check_counters()
    run.check_table([51, 52, 53, 54])
    return run


def build_ahb(seed):
    run = Run("ahb", seed, wi_gap=5, res_stall=10)
    rng = run.rng
    # reset values and every register
    run.read(oqu.ADDR_ID)
    run.read(oqu.ADDR_STATUS)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.check_counters()
    # back to back, with address phases overlapping data phases
    run.quiet = False
    run.read(oqu.ADDR_ID + 1)
    run.read(oqu.ADDR_STATUS + 3)
    for address in (0x018, 0x01C, 0x100, 0x7FC, 0xA00, 0xA04, 0xFFC):
        run.read(address)
    for address in (0x000, 0x00C, 0x010, 0x014, 0x018, 0x7FC, 0xA00, 0xFFC):
        run.write(address, rng.randrange(1 << 32))
    run.read(oqu.ADDR_ID)
    run.check_counters()
    run.write(oqu.ADDR_CLEAR_DEPTH, 0xFFFFFFFF)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x12345678)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.write(oqu.ADDR_STATUS, 0xFFFFFFFF)
    run.read(oqu.ADDR_STATUS)
    # sizes other than word
    for size in (0, 1, 3, 4, 7):
        run.read(oqu.ADDR_ID, size=size)
        run.write(oqu.ADDR_CLEAR_DEPTH, 0x00ABCDEF, size=size)
        run.write(oqu.ADDR_TABLE + 8 * 2, 0x55, size=size)
        run.write(oqu.ADDR_TABLE + 8 * 2 + 4, 0x66, size=size)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    # whole table, written and read back
    for entry in range(64):
        run.write(oqu.ADDR_TABLE + 8 * entry, rng.randrange(1 << 32))
        run.write(oqu.ADDR_TABLE + 8 * entry + 4, rng.randrange(1 << 32))
    run.check_table()
    # holding registers: two low reads before one high read, low write to one entry, high to another
    run.read(oqu.ADDR_TABLE + 8 * 3)
    run.read(oqu.ADDR_TABLE + 8 * 4)
    run.read(oqu.ADDR_TABLE + 8 * 60 + 4)
    run.write(oqu.ADDR_TABLE + 8 * 10, 0xCAFEF00D)
    run.write(oqu.ADDR_TABLE + 8 * 11 + 4, 0x0BADBEEF)
    run.write(oqu.ADDR_TABLE + 8 * 12 + 4, 0x00000001)
    run.check_table([10, 11, 12])
    run.read(oqu.ADDR_TABLE + 8 * 11 + 1)
    run.read(oqu.ADDR_TABLE + 8 * 11 + 6)
    run.quiet = True
    run.check_counters()

    # merges between the halves of a read and of a write
    run.plane(1, make_plane(0x100000 << 8, 0, 0, 7, 0))
    run.tile_clear()
    run.write(oqu.ADDR_TABLE + 8 * 5, 0xFFFFFFF0)
    run.write(oqu.ADDR_TABLE + 8 * 5 + 4, 0x00000000)
    run.read(oqu.ADDR_TABLE + 8 * 5)
    run.block(blk=1, cov=0xFFFF, plane=1, qmask=1, qbeg=1, qbeg_slot=0, qbeg_id=5)
    run.block(blk=2, cov=0xFFFF, plane=1, qmask=1, qend=1, qend_slot=0, tag=0x21)
    run.read(oqu.ADDR_TABLE + 8 * 5 + 4)
    run.check_table([5])
    run.write(oqu.ADDR_TABLE + 8 * 5, 0x00000000)
    run.block(blk=3, cov=0xFFFF, plane=1, qmask=1, qbeg=1, qbeg_slot=0, qbeg_id=5)
    run.block(blk=4, cov=0xFFFF, plane=1, qmask=1, qend=1, qend_slot=0, tag=0x22)
    run.write(oqu.ADDR_TABLE + 8 * 5 + 4, 0x00000001)
    run.check_table([5])
    run.block(blk=5, cov=0x000F, plane=1, qmask=1, qbeg=1, qbeg_slot=0, qbeg_id=5, qend=1, qend_slot=0,
              tag=0x23)
    run.check_table([5])
    # the same on an entry near the top of the 64-bit range, through the wrap
    run.write(oqu.ADDR_TABLE + 8 * 63, 0xFFFFFFFC)
    run.write(oqu.ADDR_TABLE + 8 * 63 + 4, 0xFFFFFFFF)
    run.read(oqu.ADDR_TABLE + 8 * 63)
    run.block(blk=6, cov=0x00FF, plane=1, qmask=1, qbeg=1, qbeg_slot=0, qbeg_id=63, qend=1, qend_slot=0,
              tag=0x24)
    run.read(oqu.ADDR_TABLE + 8 * 63 + 4)
    run.check_table([63])
    # a clear that uses the written clear depth
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00000100)
    run.tile_clear()
    run.plane(2, make_plane(0x000100 << 8, 0, 0, 2, 0))
    run.block(blk=7, cov=0xFFFF, plane=2, qmask=2, qbeg=1, qbeg_slot=1, qbeg_id=6, qend=1, qend_slot=1,
              tag=0x25)
    run.tile_store()
    run.check_counters()
    run.read(oqu.ADDR_CLEAR_DEPTH)
    return run


def build_reset_clk(seed):
    run = Run("reset_clk", seed, wi_gap=5, res_stall=30, st_stall=30)
    rng = run.rng
    start(run)
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00ABCDEF)
    run.write(oqu.ADDR_TABLE + 8 * 9, 0x11111111)
    run.write(oqu.ADDR_TABLE + 8 * 9 + 4, 0x22222222)
    run.read(oqu.ADDR_TABLE + 8 * 9)
    open_slots = {}
    for _ in range(150):
        random_block(run, open_slots, 0.3)
    # rst_n with blocks, merges and results in flight, during a table read
    run.clk_reset_during(oqu.ADDR_TABLE + 8 * 9 + 4, wait_items=len(run.wi) - 80, delay=2)
    # offered in the first cycle after initialization
    run.plane(5, make_plane(0x300000 << 8, 0, 0, 7, 1), burst=True)
    run.block(blk=0, cov=0, plane=5, qmask=1, qbeg=1, qbeg_slot=0, qbeg_id=9, qend=1, qend_slot=0, tag=0x77,
              burst=True)
    run.tile_clear(burst=True)
    run.read(oqu.ADDR_STATUS)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.read(oqu.ADDR_TABLE + 8 * 9 + 4)
    run.check_table([9])
    run.read(oqu.ADDR_ITEM_COUNT)
    run.read(oqu.ADDR_RESULT_COUNT)
    run.load_planes(8)
    open_slots = {}
    for _ in range(60):
        random_block(run, open_slots, 0.3)
    # rst_n while a store is sending
    run.tile_store()
    run.clk_reset_during(oqu.ADDR_ID, wait_items=len(run.wi), delay=40, length=3)
    run.plane(6, make_plane(0x000010 << 8, 0x100, 0, 4, 1), burst=True)
    run.tile_load(burst=True)
    run.block(blk=1, cov=0xFFFF, plane=6, qmask=2, qbeg=1, qbeg_slot=1, qbeg_id=2, qend=1, qend_slot=1, tag=1)
    run.tile_store()
    run.check_counters(stall=False)
    run.check_table([2, 9])
    # rst_n during an access waiting for the clk side, with no traffic
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00123456)
    run.clk_reset_during(oqu.ADDR_CLEAR_DEPTH, wait_items=len(run.wi), delay=1, length=4)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.read(oqu.ADDR_ID)
    # a write as the last access before rst_n leaves nothing behind: CLEAR_DEPTH and the write
    # holding register read back as reset
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00777777)
    run.clk_reset_during(oqu.ADDR_CLEAR_DEPTH, wait_items=len(run.wi), delay=1, length=4, write_data=0x00555555)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.write(oqu.ADDR_TABLE + 8 * 7, 0x13572468)
    run.clk_reset_during(oqu.ADDR_TABLE + 8 * 7, wait_items=len(run.wi), delay=1, length=4,
                         write_data=0x24681357)
    run.write(oqu.ADDR_TABLE + 8 * 8 + 4, 0x00000042)
    run.check_table([7, 8])
    # a one-edge pulse either resets the domain or does nothing, and the access
    # during it must not hand its data to the next one
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00654321)
    run.ahb_access(oqu.ADDR_CLEAR_DEPTH, quiet=False, wait_items=len(run.wi), allow_error=True,
                   reset_kind=1, reset_delay=2, reset_length=1, alternative=oqu.MASK24)
    run.read(oqu.ADDR_ID, quiet=False, poll=True, settle=12)
    run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False, alternative=oqu.MASK24)
    run.read(oqu.ADDR_ID, quiet=False)
    run.read(oqu.ADDR_TABLE + 8 * 2, quiet=False, alternative=0)
    return run


def build_reset_hclk(seed):
    run = Run("reset_hclk", seed, wi_gap=10, res_stall=20)
    start(run)
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00C0FFEE)
    run.write(oqu.ADDR_TABLE, 0x12345678)
    run.write(oqu.ADDR_TABLE + 4, 0x00000000)
    run.read(oqu.ADDR_TABLE)
    open_slots = {}
    first = len(run.wi)
    for _ in range(500):
        random_block(run, open_slots, 0.15)
    run.tile_store()

    # pulses of one and two edges during accesses change nothing
    position = first
    for length in (1, 2, 1, 2):
        for delay in (0, 2, 5):
            position += 10
            run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False, wait_items=position, reset_kind=2,
                     reset_delay=delay, reset_length=length)
            run.read(oqu.ADDR_ID, quiet=False)

    # a three-edge pulse cuts a table read before, during and after its clk-side access, and the
    # read in the first cycle after the release gets its own data
    for delay in range(7):
        position += 12
        run.read(oqu.ADDR_TABLE, quiet=False, wait_items=position, reset_kind=2, reset_delay=delay,
                 reset_length=3, unbounded=True)
        run.read(oqu.ADDR_ID, quiet=False)
        run.write(oqu.ADDR_CLEAR_DEPTH, 0x00100000 + delay, quiet=False)
        run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False)
    for length in (4, 6):
        position += 12
        run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False, wait_items=position, reset_kind=2, reset_delay=1,
                 reset_length=length, unbounded=True)
        run.read(oqu.ADDR_TABLE + 4, quiet=False)

    # two pulses with 3 to 6 high edges between them
    for high in (3, 4, 6):
        position += 12
        run.read(oqu.ADDR_ID, quiet=False, wait_items=position, reset_kind=2, reset_delay=1,
                 reset_length=3, unbounded=True)
        run.read(oqu.ADDR_TABLE, quiet=False, reset_kind=2, reset_delay=high - 1, reset_length=3,
                 unbounded=True)
        run.read(oqu.ADDR_ID, quiet=False)
        run.read(oqu.ADDR_CLEAR_DEPTH, quiet=False)

    # a write in the first cycle after the release takes effect
    run.read(oqu.ADDR_ID, quiet=False, wait_items=position, reset_kind=2, reset_delay=3, reset_length=5,
             unbounded=True)
    run.write(oqu.ADDR_CLEAR_DEPTH, 0x00BEEF00, quiet=False)
    run.read(oqu.ADDR_CLEAR_DEPTH)

    # the holding registers belong to the clk domain
    run.write(oqu.ADDR_TABLE + 8 * 12, 0x12121212)
    run.write(oqu.ADDR_TABLE + 8 * 12 + 4, 0x34343434)
    run.read(oqu.ADDR_TABLE + 8 * 12)
    run.read(oqu.ADDR_ID, quiet=False, reset_kind=2, reset_delay=2, reset_length=4, unbounded=True)
    run.read(oqu.ADDR_TABLE + 8 * 12 + 4)
    run.write(oqu.ADDR_TABLE + 8 * 13, 0x0000AAAA)
    run.read(oqu.ADDR_ID, quiet=False, reset_kind=2, reset_delay=2, reset_length=3, unbounded=True)
    run.write(oqu.ADDR_TABLE + 8 * 13 + 4, 0x0000BBBB)
    run.check_table([12, 13])
    run.check_counters()

    # rst_n as hresetn rises from cutting a table read; reads end with ERROR until initialization
    run.write(oqu.ADDR_TABLE, 0x12345678)
    run.write(oqu.ADDR_TABLE + 4, 0x00000000)
    run.read(oqu.ADDR_TABLE)
    run.hclk_then_clk_reset(oqu.ADDR_TABLE, wait_items=len(run.wi), delay=2)
    run.read(oqu.ADDR_ID)
    run.read(oqu.ADDR_CLEAR_DEPTH)
    run.check_table([0, 12, 13])
    run.check_counters(stall=False)
    return run


def build_random(seed):
    run = Run("random_%d" % seed, seed,
              wi_gap=random.Random(seed).choice([0, 5, 30]),
              pl_gap=random.Random(seed + 1).choice([0, 30]),
              ld_gap=random.Random(seed + 2).choice([0, 20, 50]),
              res_stall=random.Random(seed + 3).choice([0, 20, 60]),
              st_stall=random.Random(seed + 4).choice([0, 30, 70]))
    start(run, clear=seed % 2 == 0, planes=24)
    random_traffic(run, 1200, tile_rate=0.006, ahb_rate=0.02, hold_rate=0.01, marker_rate=0.2)
    return run


# cycles of the long run's held store, with wi_valid high throughout
LONG_STALL_CYCLES = (1 << 20) + 4096
# block items of the long run's first stream, at one per cycle
LONG_ITEMS = (1 << 20) + 4096


def build_long(seed):
    """ITEM_COUNT past bit 20 and STALL_COUNT past bit 20, too slow for the CI bench."""
    run = Run("long", seed, watchdog_us=6000)
    run.read(oqu.ADDR_ID)
    run.check_counters()
    run.block(blk=0, cov=0, plane=0, burst=True, repeat=LONG_ITEMS)
    run.check_counters()
    run.tile_clear()
    run.hold(results=False, stores=True)
    run.tile_store()
    run.block(blk=1, cov=0, plane=0, burst=True)
    run.read(oqu.ADDR_STATUS, wait_items=len(run.wi) - 1, wait_ready=False, settle=LONG_STALL_CYCLES,
             tile_active=1)
    run.release()
    run.check_counters()
    return run


BUILDERS = {
    "workload": (build_workload, 11),
    "hazard": (build_hazard, 12),
    "tile": (build_tile, 13),
    "queries": (build_queries, 14),
    "ahb": (build_ahb, 15),
    "planes": (build_planes, 16),
    "reset_clk": (build_reset_clk, 17),
    "reset_hclk": (build_reset_hclk, 18),
    "random_1": (build_random, 1),
    "random_2": (build_random, 2),
    "random_3": (build_random, 3),
    "long": (build_long, 19),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(BUILDERS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        builder, seed = BUILDERS[name]
        run = builder(seed)
        path = run.write_file(arguments.out)
        print("%-12s %5d items %4d planes %5d load beats %5d store beats %4d results %4d AHB  %s"
              % (name, len(run.wi), len(run.pl), len(run.ld), len(run.st), len(run.res), len(run.ahb),
                 os.path.relpath(path)))


if __name__ == "__main__":
    main()
