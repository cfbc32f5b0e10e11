# Configuration registers

from formats import to_unsigned, wrap
from lane import NUM_CORRELATORS

OP_WRITE = 0b01
OP_READ = 0b10
STATUS_OK = 0b00
STATUS_BAD = 0b01
STATUS_ABORTED = 0b10

BLOCK_TOP = 0
BLOCK_LANES = (1, 2, 3, 4)
BLOCK_ESTIMATOR = 5

ID_VALUE = 0x47454331
NUM_SLOTS = 16


# packets

def request_header(op, address):
    return (op << 30) | (address & 0xFFF)


def response_header(status, address):
    return (status << 30) | (address & 0xFFF)


def decode_header(word):
    return (word >> 30) & 0x3, word & 0xFFF


# register maps: name -> (address, access, reset, mask)

TOP_REGISTERS = {
    "ID": (0x00, "RO", ID_VALUE, 0xFFFFFFFF),
    "SCRATCH": (0x01, "RW", 0, 0xFFFFFFFF),
    "STATUS": (0x02, "RO", 0, 0x3),
    "CORE_RESETS": (0x03, "RO", 0, 0xFF),
    "CORRELATORS": (0x04, "RO", NUM_CORRELATORS, 0xF),
}

LANE_REGISTERS = {
    "STATUS": (0x00, "RO", 0, 0x7FF),
    "CONTROL": (0x01, "RW", 1, 0x1),
    "SAMPLES": (0x02, "RO", 0, 0xFFFFFFFF),
    "COMMIT_SAMPLE": (0x03, "RO", 0, 0xFFFFFFFF),
    "CORR_INDEX": (0x04, "RW", 0, 0x3FF),
    "CORR_DATA": (0x05, "RO", 0, 0xFFFFFFFF),
}

ESTIMATOR_REGISTERS = {
    "CONTROL": (0x00, "RW", 0xF0, 0xF2),
    "STATUS": (0x01, "RO", 0, 0x1FFFFFFF),
    "PEAK_FLOOR": (0x02, "RW", 0, 0xFFFFFFFF),
    "SCHUR_FLOOR": (0x03, "RW", 0, 0xFFFFFFFF),
    "ENERGY_FLOOR": (0x04, "RW", 0x00010000, 0xFFFFFFFF),
    "LAMBDA": (0x05, "RW", 0xFF80, 0xFFFF),
    "MAX_TAPS": (0x06, "RW", 16, 0x1F),
    "ACQ_CYCLES": (0x07, "RO", 0, 0xFFFFFFFF),
    "PASS_CYCLES": (0x08, "RO", 0, 0xFFFFFFFF),
    "INIT_P": (0x09, "RW", 0x40000000, 0xFFFFFFFF),
    "RLS_MAX_INTERVAL": (0x14, "RO", 0, 0xFFFFFFFF),
}


# tap slot words

def tap_word(valid, ref, delay):
    return (int(valid) << 31) | ((ref & 0x3) << 29) | ((delay & 0xFF) << 21)


def decode_tap_word(word):
    return bool(word >> 31), (word >> 29) & 0x3, (word >> 21) & 0xFF


def lane_tap_word(valid, delay):
    return (int(valid) << 31) | ((delay & 0xFF) << 23)


def slots_to_image(chains):
    """Estimator register image 0x20..0xDF from four lists of 16 slots (None or (ref, delay, h_i, h_q))."""
    tap = []
    tap_i = []
    tap_q = []
    for slots in chains:
        slots = list(slots) + [None] * (NUM_SLOTS - len(slots))
        for slot in slots:
            if slot is None:
                tap.append(0)
                tap_i.append(0)
                tap_q.append(0)
            else:
                ref, delay, h_i, h_q = slot
                tap.append(tap_word(True, ref, delay))
                tap_i.append(to_unsigned(h_i, 32))
                tap_q.append(to_unsigned(h_q, 32))
    return tap + tap_i + tap_q


def image_to_slots(image):
    chains = []
    for chain in range(4):
        slots = []
        for slot in range(NUM_SLOTS):
            index = chain * NUM_SLOTS + slot
            valid, ref, delay = decode_tap_word(image[index])
            if valid:
                h_i = wrap(image[64 + index] & 0x3FFFF, 18)
                h_q = wrap(image[128 + index] & 0x3FFFF, 18)
                slots.append((ref, delay, h_i, h_q))
            else:
                slots.append(None)
        chains.append(slots)
    return chains


def taps_found_field(counts):
    """STATUS[27:8] >> 8: five bits of taps found per chain."""
    field = 0
    for chain, count in enumerate(counts):
        field |= (count & 0x1F) << (5 * chain)
    return field


class Estimator:
    """Register behaviour of the estimator block (commands, ERROR and sampling rules)."""

    def __init__(self):
        self.values = {name: reset for name, (_, _, reset, _) in ESTIMATOR_REGISTERS.items()}
        self.image = [0] * 192
        self.busy = False
        self.tracking = False
        self.error = False
        self.skipped = False
        self.saturated = False
        self.pending = None
        self.acquisition_settings = None

    def refused(self, slots):
        per_ref = [0] * 4
        seen = set()
        for slot in slots:
            if slot is None:
                continue
            ref, delay = slot[0], slot[1]
            per_ref[ref] += 1
            if per_ref[ref] > 7 or (ref, delay) in seen:
                return True
            seen.add((ref, delay))
        return False

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x00:
            self.error = False
            self.skipped = False
            self.saturated = False
            commands = [bit for bit in (0, 2, 3) if (value >> bit) & 1]
            self.values["CONTROL"] = value & 0xF2
            if not commands:
                self.tracking = bool(value & 0x2) and not self.busy
                return
            if len(commands) > 1 or self.busy:
                self.error = True
                return
            if commands[0] == 3:
                mask = (value >> 4) & 0xF
                chains = image_to_slots(self.image)
                if any(self.refused(chains[chain]) for chain in range(4) if (mask >> chain) & 1):
                    self.error = True
                    return
            names = {0: "START_ACQ", 2: "START_PASS", 3: "LOAD_TAPS"}
            self.pending = names[commands[0]]
            self.busy = True
            self.acquisition_settings = {name: self.values[name] for name in
                                         ("PEAK_FLOOR", "SCHUR_FLOOR", "MAX_TAPS")}
            self.acquisition_settings["CHAIN_MASK"] = (value >> 4) & 0xF
        elif address == 0x06:
            if 1 <= value <= 16:
                self.values["MAX_TAPS"] = value
            else:
                self.error = True
        elif 0x20 <= address <= 0xDF:
            if self.busy or self.tracking:
                self.error = True
            else:
                self.image[address - 0x20] = value
        else:
            for name, (reg_address, access, _, mask) in ESTIMATOR_REGISTERS.items():
                if reg_address == address and access == "RW":
                    self.values[name] = value & mask

    def read(self, address):
        if address == 0x00:
            return self.values["CONTROL"] & 0xF2
        if address == 0x01:
            return (int(self.busy) | (int(self.tracking) << 1) | (int(self.error) << 2)
                    | (int(self.skipped) << 3) | (int(self.saturated) << 28))
        if 0x20 <= address <= 0xDF:
            return self.image[address - 0x20]
        for name, (reg_address, _, _, mask) in ESTIMATOR_REGISTERS.items():
            if reg_address == address:
                return self.values[name] & mask
        return 0


class Lane:
    """Register behaviour of one lane, fed by the lane model's results."""

    def __init__(self):
        self.control = 1
        self.samples = 0
        self.commit_sample = 0
        self.corr_index = 0
        self.correlation = [0] * 1024
        self.in_sweep = False
        self.exponent = 0
        self.bank_words = [(0, 0, 0)] * 28

    def load_pass(self, c_i, c_q, exponent):
        self.correlation = [(int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF) for i, q in zip(c_i, c_q)]
        self.exponent = exponent

    def load_bank(self, bank):
        words = []
        for ref in range(4):
            for entry in range(7):
                valid, delay, h_i, h_q = bank.entries[ref][entry]
                words.append((lane_tap_word(valid, delay) if valid else 0,
                               to_unsigned(h_i, 32), to_unsigned(h_q, 32)))
        self.bank_words = words

    def write(self, address, value):
        if address == 0x01:
            self.control = value & 0x1
        elif address == 0x04:
            self.corr_index = value & 0x3FF

    def read(self, address):
        if address == 0x00:
            valid = sum(1 for word in self.bank_words if word[0] >> 31)
            return (self.exponent & 0xF) | (valid << 4)
        if address == 0x01:
            return self.control
        if address == 0x02:
            return self.samples & 0xFFFFFFFF
        if address == 0x03:
            return self.commit_sample & 0xFFFFFFFF
        if address == 0x04:
            return self.corr_index
        if address == 0x05:
            value = 0 if self.in_sweep else self.correlation[self.corr_index]
            self.corr_index = (self.corr_index + 1) % 1024
            return value
        for base, field in ((0x20, 0), (0x40, 1), (0x60, 2)):
            if base <= address < base + 28:
                return self.bank_words[address - base][field]
        return 0
