"""Transaction-level reference model of the Mirissa-OQU occlusion query unit."""

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# ID by revision. Revision 2 clears a counter on a write to it.
ID_VALUES = {1: 0x4F510001, 2: 0x4F510002}
CREDITS = 16
RESULT_FIFO_PLACES = 4
BEATS = 384

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CLEAR_DEPTH = 0x008
ADDR_ITEM_COUNT = 0x00C
ADDR_STALL_COUNT = 0x010
ADDR_RESULT_COUNT = 0x014
ADDR_TABLE = 0x800
COUNTERS = (ADDR_ITEM_COUNT, ADDR_STALL_COUNT, ADDR_RESULT_COUNT)

OKAY = 0
ERROR = 1

TILE_BLOCK = 0
TILE_LOAD = 1
TILE_CLEAR = 2
TILE_STORE = 3


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Work item fields

def make_item(blk=0, cov=0, plane=0, qmask=0, qbeg=0, qbeg_slot=0, qbeg_id=0,
              qend=0, qend_slot=0, tile_op=0, tag=0):
    return ((blk & 0x7F)
            | (cov & 0xFFFF) << 7
            | (plane & 0x7F) << 23
            | (qmask & 0xFFFF) << 30
            | (qbeg & 1) << 46
            | (qbeg_slot & 0xF) << 47
            | (qbeg_id & 0x3F) << 51
            | (qend & 1) << 57
            | (qend_slot & 0xF) << 58
            | (tile_op & 3) << 62
            | (tag & 0xFF) << 64)


def decode_item(data):
    return {
        "blk": bits(data, 0, 7),
        "cov": bits(data, 7, 16),
        "plane": bits(data, 23, 7),
        "qmask": bits(data, 30, 16),
        "qbeg": bits(data, 46, 1),
        "qbeg_slot": bits(data, 47, 4),
        "qbeg_id": bits(data, 51, 6),
        "qend": bits(data, 57, 1),
        "qend_slot": bits(data, 58, 4),
        "tile_op": bits(data, 62, 2),
        "tag": bits(data, 64, 8),
    }


def make_plane(z0, dzdx, dzdy, func, zwrite, spare=0):
    return ((z0 & MASK32)
            | (dzdx & MASK32) << 32
            | (dzdy & MASK32) << 64
            | (func & 7) << 96
            | (zwrite & 1) << 99
            | (spare & ((1 << 28) - 1)) << 100)


def make_result(total, tag, query_id, slot, wrap, seq):
    return ((total & MASK64)
            | (tag & 0xFF) << 64
            | (query_id & 0x3F) << 72
            | (slot & 0xF) << 78
            | (wrap & 1) << 82
            | (seq & 0x1FFF) << 83)


def decode_result(value):
    return {
        "total": bits(value, 0, 64),
        "tag": bits(value, 64, 8),
        "id": bits(value, 72, 6),
        "slot": bits(value, 78, 4),
        "wrap": bits(value, 82, 1),
        "seq": bits(value, 83, 13),
    }


# Depth evaluation and compare

def sample_pixel(blk, sample):
    x = 4 * (blk & 0xF) + sample % 4
    y = 4 * (blk >> 4) + sample // 4
    return x, y


def sample_depth(plane, blk, sample):
    z0 = signed32(bits(plane, 0, 32))
    dzdx = signed32(bits(plane, 32, 32))
    dzdy = signed32(bits(plane, 64, 32))
    x, y = sample_pixel(blk, sample)
    depth = (z0 + dzdx * x + dzdy * y) >> 8
    return min(max(depth, 0), MASK24)


def compare(func, sample, stored):
    return [
        False,
        sample < stored,
        sample == stored,
        sample <= stored,
        sample > stored,
        sample != stored,
        sample >= stored,
        True,
    ][func]


# Depth words and beats

def word_from_samples(samples):
    word = 0
    for index, depth in enumerate(samples):
        word |= (depth & MASK24) << (24 * index)
    return word


def samples_from_word(word):
    return [(word >> (24 * index)) & MASK24 for index in range(16)]


def beat_from_word(word, part):
    return (word >> (128 * part)) & ((1 << 128) - 1)


class UndefinedState(Exception):
    pass


class OquModel:
    """One Mirissa-OQU, driven in transaction order.

    Calls are applied in the order the unit sees them: plane records before
    the first item that may use them, AHB accesses at the point in the merge
    order where the testbench makes them take effect.

    STALL_COUNT depends on cycle timing, so the caller counts the stall
    cycles (stall_cycles) or passes the count to ahb_read.
    """

    def __init__(self, revision=1):
        if revision not in ID_VALUES:
            raise ValueError("no revision %r" % revision)
        self.revision = revision
        self.planes = [None] * 128
        self.depth = [None] * 128
        self.reset_clk()

    # resets

    def reset_clk(self):
        self.slot_count = [0] * 16
        self.slot_binding = [0] * 16
        self.table = [0] * 64
        self.seq = 0
        self.clear_depth = MASK24
        self.load_last_error = 0
        self.item_count = 0
        self.stall_count = 0
        self.result_count = 0
        self.read_holding = 0
        self.write_holding = 0
        self.results = []
        self.store_beats = []
        # contents kept but undefined after rst_n
        self.planes = [None] * 128
        self.depth = [None] * 128

    # plane port

    def plane_record(self, index, data):
        self.planes[index & 0x7F] = data & ((1 << 128) - 1)

    # work items

    def item(self, data, load_beats=None):
        """Apply one accepted item. Returns (results, store_beats) it produces."""
        fields = decode_item(data)
        self.item_count = (self.item_count + 1) & MASK32
        op = fields["tile_op"]
        if op == TILE_LOAD:
            return [], self._load(load_beats)
        if op == TILE_CLEAR:
            for block in range(128):
                self.depth[block] = [self.clear_depth] * 16
            return [], []
        if op == TILE_STORE:
            return [], self._store()
        return self._block(fields), []

    def _block(self, fields):
        blk = fields["blk"]
        cov = fields["cov"]
        plane = self.planes[fields["plane"]]
        stored = self.depth[blk]
        if cov and (plane is None or stored is None):
            raise UndefinedState("block %d uses undefined plane %d or depth" % (blk, fields["plane"]))
        passed = 0
        if cov:
            func = bits(plane, 96, 3)
            zwrite = bits(plane, 99, 1)
            new_word = list(stored)
            for sample in range(16):
                if not (cov >> sample) & 1:
                    continue
                depth = sample_depth(plane, blk, sample)
                if compare(func, depth, stored[sample]):
                    passed += 1
                    if zwrite:
                        new_word[sample] = depth
            self.depth[blk] = new_word

        if fields["qbeg"]:
            self.slot_count[fields["qbeg_slot"]] = 0
            self.slot_binding[fields["qbeg_slot"]] = fields["qbeg_id"]
        for slot in range(16):
            if (fields["qmask"] >> slot) & 1:
                self.slot_count[slot] = (self.slot_count[slot] + passed) & MASK32
        results = []
        if fields["qend"]:
            slot = fields["qend_slot"]
            count = self.slot_count[slot]
            self.slot_count[slot] = 0
            results.append(self._merge(self.slot_binding[slot], count, slot, fields["tag"]))
        return results

    def _merge(self, query_id, count, slot, tag):
        total = self.table[query_id] + count
        wrap = 1 if total > MASK64 else 0
        total &= MASK64
        self.table[query_id] = total
        result = make_result(total, tag, query_id, slot, wrap, self.seq)
        self.seq = (self.seq + 1) & 0x1FFF
        self.results.append(result)
        return result

    def _load(self, beats):
        if beats is None or len(beats) != BEATS:
            raise ValueError("a load takes exactly %d beats" % BEATS)
        for number, (data, last) in enumerate(beats):
            if bool(last) != (number == BEATS - 1):
                self.load_last_error = 1
        for block in range(128):
            word = 0
            for part in range(3):
                word |= (beats[3 * block + part][0] & ((1 << 128) - 1)) << (128 * part)
            self.depth[block] = samples_from_word(word)
        return []

    def _store(self):
        beats = []
        for block in range(128):
            if self.depth[block] is None:
                raise UndefinedState("store of undefined depth, block %d" % block)
            word = word_from_samples(self.depth[block])
            for part in range(3):
                number = 3 * block + part
                beats.append((beat_from_word(word, part), 1 if number == BEATS - 1 else 0))
        self.store_beats.extend(beats)
        return beats

    def depth_word(self, blk):
        return word_from_samples(self.depth[blk])

    # results leaving on res_

    def results_taken(self, count):
        self.result_count = (self.result_count + count) & MASK32

    def stall_cycles(self, count):
        self.stall_count = (self.stall_count + count) & MASK32

    # counter clear, revision 2

    def clear_counter(self, address, same_edge=0):
        """Starts a new interval of the counter at address.

        same_edge is 1 when the counter's event falls on the clearing edge and
        has already been applied. That event belongs to the new interval, so
        the counter reads 1 and not 0."""
        if self.revision < 2:
            return
        if same_edge not in (0, 1):
            raise ValueError("one event per edge at most")
        address &= 0xFFC
        if address == ADDR_ITEM_COUNT:
            self.item_count = same_edge
        elif address == ADDR_STALL_COUNT:
            self.stall_count = same_edge
        elif address == ADDR_RESULT_COUNT:
            self.result_count = same_edge

    # AHB registers

    def status(self, busy=0, tile_active=0, pending_results=0):
        """STATUS with pending_results merged but not yet transferred."""
        fifo = min(pending_results, RESULT_FIFO_PLACES)
        queued = pending_results - fifo
        free = CREDITS - queued
        if free < 0:
            raise ValueError("more results pending than credits and FIFO places")
        # FREE_CREDITS is as wide as the credit count needs, and RESULT_FIFO_LEVEL follows it
        credit_bits = CREDITS.bit_length()
        return ((busy & 1)
                | (tile_active & 1) << 1
                | (self.load_last_error & 1) << 2
                | free << 4
                | fifo << (4 + credit_bits))

    def ahb_read(self, address, size=2, stall_count=None, pending_results=0, tile_active=0):
        """Returns (data, response)."""
        if size != 2:
            return 0, ERROR
        address &= 0xFFC
        if stall_count is None:
            stall_count = self.stall_count
        if address == ADDR_ID:
            return ID_VALUES[self.revision], OKAY
        if address == ADDR_STATUS:
            return self.status(busy=tile_active, tile_active=tile_active,
                               pending_results=pending_results), OKAY
        if address == ADDR_CLEAR_DEPTH:
            return self.clear_depth, OKAY
        if address == ADDR_ITEM_COUNT:
            return self.item_count, OKAY
        if address == ADDR_STALL_COUNT:
            return stall_count & MASK32, OKAY
        if address == ADDR_RESULT_COUNT:
            return self.result_count, OKAY
        entry = self._table_entry(address)
        if entry is not None:
            index, high = entry
            if high:
                return self.read_holding, OKAY
            self.read_holding = (self.table[index] >> 32) & MASK32
            return self.table[index] & MASK32, OKAY
        return 0, OKAY

    def ahb_write(self, address, data, size=2, same_edge=0):
        """Returns the response. same_edge is passed on to clear_counter."""
        if size != 2:
            return ERROR
        address &= 0xFFC
        data &= MASK32
        if address in COUNTERS:
            self.clear_counter(address, same_edge)
        elif address == ADDR_STATUS:
            if data & 4:
                self.load_last_error = 0
        elif address == ADDR_CLEAR_DEPTH:
            self.clear_depth = data & MASK24
        else:
            entry = self._table_entry(address)
            if entry is not None:
                index, high = entry
                if high:
                    self.table[index] = (data << 32) | self.write_holding
                else:
                    self.write_holding = data
        return OKAY

    @staticmethod
    def _table_entry(address):
        if ADDR_TABLE <= address < ADDR_TABLE + 8 * 64:
            offset = address - ADDR_TABLE
            return offset // 8, (offset // 4) & 1
        return None
