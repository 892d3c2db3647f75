SLICES = 4
ROWS = 512
SLOTS = 8
LINES = 8
BANDS = 8
BEATS = SLICES * ROWS * 2

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

ID_VALUE = 0x56430100
IDCODE = 0x15643001
PILOT_TAPS = 0xB400

# register offsets
ID = 0x000
CTRL = 0x004
CMD = 0x008
STATUS = 0x00C
P_SHIFT = 0x010
P_INIT = 0x014
BAND = 0x020
SEED = 0x040
PILOT = 0x060
ROW_ADDR = 0x080
ROW_WDATA = 0x084
ROW_DATA = 0x0A0
BIST_RESULT = 0x0C0
REPORTS = 0x100
ABANDONED = 0x104
FLUSHES = 0x108
DROPPED = 0x110

# command bits
ABORT = 1 << 0
FLUSH = 1 << 1
CLEAR = 1 << 2
BIST = 1 << 3
PILOT_LOAD = 1 << 4
ROW_READ = 1 << 5
ROW_WRITE = 1 << 6

# status bits
REPORT_ACTIVE = 1 << 0
FLUSH_BUSY = 1 << 1
CLEAR_BUSY = 1 << 2
BIST_BUSY = 1 << 3
ROW_BUSY = 1 << 4
ROWS_VALID = 1 << 5
ABANDONING = 1 << 6
FLUSH_ABANDONED = 1 << 7


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def sgn(value):
    return (value > 0) - (value < 0)


def pack_slot(re, im):
    return ((im & MASK16) << 16) | (re & MASK16)


def unpack_slot(slot):
    return signed(slot, 16), signed(slot >> 16, 16)


def pack_word(last, line, tone, err_re, err_im):
    return ((last & 1) << 31) | ((line & 7) << 28) | ((tone & 0xFFF) << 16) \
        | ((err_im & 0xFF) << 8) | (err_re & 0xFF)


def unpack_word(word):
    return {
        "last": word >> 31 & 1,
        "line": word >> 28 & 7,
        "tone": word >> 16 & 0xFFF,
        "err_im": signed(word >> 8, 8),
        "err_re": signed(word, 8),
    }


# pilots

def pilot_step(state):
    return (state >> 1) ^ (PILOT_TAPS if state & 1 else 0)


def pilot_advance(state):
    return pilot_step(pilot_step(state))


def pilot_point(state):
    a = -1 if state & 1 else 1
    b = -1 if state & 2 else 1
    return a, b


# arithmetic of one update

def norm_shift(power):
    if power == 0:
        return 16
    return max(power.bit_length() - 1 - 16, 0)


def unscaled_step(err_re, err_im, rule, mu, power):
    if rule == 0:
        return mu * sgn(err_re), mu * sgn(err_im), 4
    return mu * err_re, mu * err_im, 4 + norm_shift(power)


def conj_product(x_re, x_im, a, b):
    return a * x_re + b * x_im, a * x_im - b * x_re


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def update_slot(slot, y_re, y_im, shift):
    c_re, c_im = unpack_slot(slot)
    c_re = sat16(c_re + round_shift(y_re, shift))
    c_im = sat16(c_im + round_shift(y_im, shift))
    return pack_slot(c_re, c_im)


def update_power(power, err_re, err_im, p_shift):
    energy = (err_re * err_re + err_im * err_im) << 16
    bias = 1 << (p_shift - 1) if p_shift > 0 else 0
    return (power + ((energy - power + bias) >> p_shift)) & MASK32


def update_row(row, victim, err_re, err_im, rule, mu, pilots, p_shift):
    power = row[victim]
    x_re, x_im, shift = unscaled_step(err_re, err_im, rule, mu, power)
    result = list(row)
    for line in range(LINES):
        if line == victim:
            continue
        a, b = pilot_point(pilots[line])
        y_re, y_im = conj_product(x_re, x_im, a, b)
        result[line] = update_slot(row[line], y_re, y_im, shift)
    result[victim] = update_power(power, err_re, err_im, p_shift)
    return result


def band_lookup(bands, tone):
    """Return (rule, mu) of the tone's band, or None when nothing is updated."""
    found = None
    for index in range(BANDS):
        if bands[index]["start"] <= tone:
            found = index
    if found is None or not bands[found]["enable"]:
        return None
    return bands[found]["rule"], bands[found]["mu"]


def band_word(start, rule, mu, enable):
    return ((enable & 1) << 31) | ((mu & 0xFF) << 16) | ((rule & 1) << 12) | (start & 0xFFF)


def beats_of_rows(rows):
    """Flush stream of a row image: a list of (tdata, tlast, tuser)."""
    beats = []
    for slice_index in range(SLICES):
        for row_index in range(ROWS):
            row = rows[slice_index * ROWS + row_index]
            user = slice_index << 9 | row_index
            for half in range(2):
                data = 0
                for lane in range(4):
                    data |= row[half * 4 + lane] << (32 * lane)
                beats.append((data, half, user))
    return beats


class ModelError(Exception):
    pass


class Vcu:
    """State of vcu_top seen through its ports; commands complete at once."""

    def __init__(self):
        self.flush_images = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.rows = [[0] * SLOTS for _ in range(SLICES * ROWS)]
        self.rows_valid = False
        self.auto_flush = 0
        self.p_shift = 4
        self.p_init = 0x00010000
        self.bands = [dict(start=0, rule=0, mu=0, enable=0) for _ in range(BANDS)]
        self.seeds = [line + 1 for line in range(LINES)]
        self.pilots = [line + 1 for line in range(LINES)]
        self.row_addr = 0
        self.row_wdata = 0
        self.row_data = [0] * SLOTS
        self.bist_result = 0
        self.reports = 0
        self.abandoned = 0
        self.flushes = 0
        self.dropped = [0] * SLICES
        self.flush_abandoned = 0
        self.report_active = False
        self.abandoning = False
        self.done = [False] * SLICES

    # error streams

    def held(self, stream):
        return self.done[stream]

    def accept(self, stream, word):
        """Apply one accepted word; returns 'report', 'abandoned' or None."""
        if not self.rows_valid:
            raise ModelError("word accepted while rows are invalid")
        if self.done[stream]:
            raise ModelError("word accepted on a stream that delivered last")
        fields = unpack_word(word)
        self.report_active = True
        tone = fields["tone"]
        if tone >> 10 != stream:
            self.dropped[stream] = (self.dropped[stream] + 1) & MASK32
        elif not self.abandoning:
            band = band_lookup(self.bands, tone)
            if band is not None:
                rule, mu = band
                index = stream * ROWS + ((tone >> 4) & 63) * 8 + fields["line"]
                self.rows[index] = update_row(self.rows[index], fields["line"], fields["err_re"],
                                              fields["err_im"], rule, mu, self.pilots, self.p_shift)
        if fields["last"]:
            self.done[stream] = True
            if all(self.done):
                return self.end_report()
        return None

    def end_report(self):
        self.done = [False] * SLICES
        self.report_active = False
        if self.abandoning:
            self.abandoning = False
            self.abandoned = (self.abandoned + 1) & MASK32
            return "abandoned"
        self.pilots = [pilot_advance(state) for state in self.pilots]
        self.reports = (self.reports + 1) & MASK32
        if self.auto_flush:
            self.flush()
        return "report"

    def run_streams(self, words):
        """Accept the words of four streams in any interleaving that the holds allow."""
        position = [0] * SLICES
        events = []
        while True:
            moved = False
            for stream in range(SLICES):
                if position[stream] < len(words[stream]) and not self.held(stream):
                    event = self.accept(stream, words[stream][position[stream]])
                    position[stream] += 1
                    moved = True
                    if event:
                        events.append(event)
            if not moved:
                break
        left = [len(words[stream]) - position[stream] for stream in range(SLICES)]
        if any(left):
            raise ModelError("words left on held streams: %s" % left)
        return events

    # commands

    def flush(self):
        self.flush_images.append([list(row) for row in self.rows])
        self.flushes = (self.flushes + 1) & MASK32

    def clear(self):
        for index in range(SLICES * ROWS):
            row = [0] * SLOTS
            row[index % LINES] = self.p_init
            self.rows[index] = row
        self.rows_valid = True

    def bist(self):
        self.rows = [[0] * SLOTS for _ in range(SLICES * ROWS)]
        self.rows_valid = True
        self.bist_result = 1 << 16 | 1 << 17
        if self.report_active:
            self.abandoning = True

    def abort(self):
        if self.report_active:
            self.abandoning = True

    def pilot_load(self):
        self.pilots = list(self.seeds)

    def row_index(self):
        slice_index = self.row_addr >> 9 & 3
        return slice_index * ROWS + (self.row_addr & 511)

    def row_read(self):
        self.row_data = list(self.rows[self.row_index()])

    def row_write(self):
        slot = self.row_addr >> 12 & 7
        self.rows[self.row_index()][slot] = self.row_wdata

    def command_refused(self, value):
        if value == 0 or value & (value - 1) or value > ROW_WRITE:
            return True
        if value in (FLUSH,):
            return self.report_active or not self.rows_valid
        if value == PILOT_LOAD:
            return self.report_active
        return False

    # register file

    def status(self):
        value = ROWS_VALID if self.rows_valid else 0
        if self.report_active:
            value |= REPORT_ACTIVE
        if self.abandoning:
            value |= ABANDONING
        if self.flush_abandoned:
            value |= FLUSH_ABANDONED
        return value

    def apb_read(self, addr):
        """Return (data, pslverr)."""
        addr &= 0xFFC
        if addr == ID:
            return ID_VALUE, 0
        if addr == CTRL:
            return self.auto_flush, 0
        if addr == CMD:
            return 0, 0
        if addr == STATUS:
            return self.status(), 0
        if addr == P_SHIFT:
            return self.p_shift, 0
        if addr == P_INIT:
            return self.p_init, 0
        if BAND <= addr < BAND + 4 * BANDS:
            band = self.bands[(addr - BAND) >> 2]
            return band_word(band["start"], band["rule"], band["mu"], band["enable"]), 0
        if SEED <= addr < SEED + 4 * LINES:
            return self.seeds[(addr - SEED) >> 2], 0
        if PILOT <= addr < PILOT + 4 * LINES:
            return self.pilots[(addr - PILOT) >> 2], 0
        if addr == ROW_ADDR:
            return self.row_addr, 0
        if addr == ROW_WDATA:
            return self.row_wdata, 0
        if ROW_DATA <= addr < ROW_DATA + 4 * SLOTS:
            return self.row_data[(addr - ROW_DATA) >> 2], 0
        if addr == BIST_RESULT:
            return self.bist_result, 0
        if addr == REPORTS:
            return self.reports, 0
        if addr == ABANDONED:
            return self.abandoned, 0
        if addr == FLUSHES:
            return self.flushes, 0
        if DROPPED <= addr < DROPPED + 4 * SLICES:
            return self.dropped[(addr - DROPPED) >> 2], 0
        return 0, 1

    def apb_write(self, addr, data):
        """Return pslverr; commands run to completion at once."""
        addr &= 0xFFC
        data &= MASK32
        if addr == CTRL:
            self.auto_flush = data & 1
        elif addr == CMD:
            if self.command_refused(data):
                return 1
            {ABORT: self.abort, FLUSH: self.flush, CLEAR: self.clear, BIST: self.bist,
             PILOT_LOAD: self.pilot_load, ROW_READ: self.row_read, ROW_WRITE: self.row_write}[data]()
        elif addr == STATUS:
            if data & FLUSH_ABANDONED:
                self.flush_abandoned = 0
        elif addr == P_SHIFT:
            self.p_shift = min(data & 31, 16)
        elif addr == P_INIT:
            self.p_init = data
        elif BAND <= addr < BAND + 4 * BANDS:
            self.bands[(addr - BAND) >> 2] = dict(start=data & 0xFFF, rule=data >> 12 & 1,
                                                  mu=data >> 16 & 0xFF, enable=data >> 31 & 1)
        elif SEED <= addr < SEED + 4 * LINES:
            self.seeds[(addr - SEED) >> 2] = data & MASK16
        elif addr == ROW_ADDR:
            self.row_addr = data & 0x77FF
        elif addr == ROW_WDATA:
            self.row_wdata = data
        elif self.apb_read(addr)[1]:
            return 1
        return 0
