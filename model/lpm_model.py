"""Bit-accurate reference model of the lookup engine, as seen at its ports and registers."""

# Root entries and bucket rows of the base part. The large-table derivative has 256.
ROOT_ENTRIES = 128
LATENCY = 11

# A lookup in a write slot misses, and its next hop tells it from a root miss
COLLISION_RESULT = (0, 0xFFF)

# Register map
STATUS = 0x0000
COMMAND = 0x0001
ROOT_VALUE = 0x0002
ROOT_MASK = 0x0003
ROOT_CONTROL = 0x0004
ROW_DATA = 0x0100

# Ring operations
OP_NONE = 0
OP_WRITE = 1
OP_READ = 2
OP_RESPONSE = 3

# Commit kinds
CLEAR = 0
ROOT = 1
ROW = 2
ROW_AND_ROOT = 3


def ring_word(hop, op, address, data, error=0, reserved=0):
    return (hop << 60) | (op << 58) | (error << 57) | (reserved << 48) | (address << 32) | data


def split_word(word):
    return {
        "hop": (word >> 60) & 0xF,
        "op": (word >> 58) & 0x3,
        "error": (word >> 57) & 0x1,
        "reserved": (word >> 48) & 0x1FF,
        "address": (word >> 32) & 0xFFFF,
        "data": word & 0xFFFFFFFF,
    }


def make_entry(length, next_hop, prefix):
    return ((length & 0x3F) << 36) | ((next_hop & 0xFFF) << 24) | (prefix & 0xFFFFFF)


def entry_position(index):
    return 128 * (index // 3) + 42 * (index % 3)


def put_entry(row, index, entry):
    position = entry_position(index)
    row &= ~(((1 << 42) - 1) << position)
    return row | (entry << position)


def get_entry(row, index):
    return (row >> entry_position(index)) & ((1 << 42) - 1)


def put_default(row, default_bits):
    for slice_index in range(7):
        position = 128 * slice_index + 126
        row &= ~(3 << position)
        row |= ((default_bits >> (2 * slice_index)) & 3) << position
    return row


def get_default(row):
    default_bits = 0
    for slice_index in range(7):
        default_bits |= ((row >> (128 * slice_index + 126)) & 3) << (2 * slice_index)
    return default_bits


def entry_matches(entry, addr):
    length = (entry >> 36) & 0x3F
    if length < 8 or length > 32:
        return False
    mask = (0xFFFFFF << (32 - length)) & 0xFFFFFF
    return ((entry ^ addr) & mask) == 0


class RootEntry:
    def __init__(self, value=0, mask=0, length=0, valid=0):
        self.value = value
        self.mask = mask
        self.length = length
        self.valid = valid


class Tables:
    """Root table and bucket rows; a lookup returns (hit, next hop)."""

    def __init__(self, entries, root_entries=ROOT_ENTRIES):
        self.entries = entries
        self.root = [RootEntry() for _ in range(root_entries)]
        self.rows = [None] * root_entries

    def copy(self):
        other = Tables(self.entries, len(self.root))
        other.root = [RootEntry(e.value, e.mask, e.length, e.valid) for e in self.root]
        other.rows = list(self.rows)
        return other

    def root_winner(self, vrf, addr):
        key = (vrf << 16) | (addr >> 16)
        best = None
        for index, entry in enumerate(self.root):
            if entry.valid and ((key ^ entry.value) & entry.mask) == 0:
                if best is None or entry.length > self.root[best].length:
                    best = index
        return best

    def lookup(self, vrf, addr):
        winner = self.root_winner(vrf, addr)
        if winner is None:
            return (0, 0)
        row = self.rows[winner]
        if row is None:
            raise ValueError(f"lookup {vrf:02x}/{addr:08x} reaches row {winner}, which was never written")
        best = None
        for index in range(self.entries):
            entry = get_entry(row, index)
            if entry_matches(entry, addr):
                if best is None or (entry >> 36) > (get_entry(row, best) >> 36):
                    best = index
        if best is not None:
            return (1, (get_entry(row, best) >> 24) & 0xFFF)
        default_bits = get_default(row)
        if default_bits & 0x1000:
            discard = (default_bits >> 13) & 1
            return (1 - discard, default_bits & 0xFFF)
        return (0, 0)


class Leveret:
    """Ring node, staging, commits and the collision flag around the tables.

    A commit accepted over the ring stays open until its slot. Lookups before
    the slot see the old tables and lookups after it the new ones, and a lookup
    in the slot itself is a collision that misses and sets the flag.
    """

    def __init__(self, entries, row_words, root_entries=ROOT_ENTRIES):
        self.tables = Tables(entries, root_entries)
        self.row_words = row_words
        if root_entries & (root_entries - 1):
            raise ValueError(f"{root_entries} root entries: the index must fill whole bits")
        # COMMAND keeps the type and as many index bits as the root table needs
        self.index_mask = root_entries - 1
        self.command_mask = 0x300 | self.index_mask
        self.stage_row = [0] * row_words
        self.stage_value = 0
        self.stage_mask = 0
        self.stage_control = 0
        self.command = None
        self.open_commit = None
        self.collision = 0
        self.post_reset_busy = 0

    # Register ring
    def busy(self):
        return self.open_commit is not None or self.post_reset_busy > 0

    def read_register(self, address):
        if address == STATUS:
            return (self.collision << 1) | int(self.busy()), 0
        if address == COMMAND:
            return (self.command or 0), 0
        if address == ROOT_VALUE:
            return self.stage_value, 0
        if address == ROOT_MASK:
            return self.stage_mask, 0
        if address == ROOT_CONTROL:
            return self.stage_control, 0
        if ROW_DATA <= address < ROW_DATA + self.row_words:
            return 0, 0
        return 0, 1

    def write_register(self, address, data):
        guarded = address in (COMMAND, ROOT_VALUE, ROOT_MASK, ROOT_CONTROL) or ROW_DATA <= address < ROW_DATA + self.row_words
        if not guarded:
            return (data if address == STATUS else 0), 1
        if self.busy():
            return data, 1
        if address == COMMAND:
            self.command = data & self.command_mask
            self.open_commit = self.snapshot()
        elif address == ROOT_VALUE:
            self.stage_value = data & 0xFFFFFF
        elif address == ROOT_MASK:
            self.stage_mask = data & 0xFFFFFF
        elif address == ROOT_CONTROL:
            self.stage_control = data & 0x11F
        else:
            self.stage_row[address - ROW_DATA] = data
        return data, 0

    def ring(self, word):
        """One ring word in; the word the node sends on, or None for an empty cycle."""
        if word is None:
            return None
        fields = split_word(word)
        if self.post_reset_busy > 0:
            self.post_reset_busy -= 1
        if fields["op"] in (OP_NONE, OP_RESPONSE):
            return word
        if fields["hop"] != 0:
            return word - (1 << 60)
        if fields["op"] == OP_READ:
            data, error = self.read_register(fields["address"])
        else:
            data, error = self.write_register(fields["address"], fields["data"])
        return ring_word(0, OP_RESPONSE, fields["address"], data, error, fields["reserved"])

    # Core side
    def snapshot(self):
        row = 0
        for index, word in enumerate(self.stage_row):
            row |= word << (32 * index)
        return {
            "kind": (self.command >> 8) & 3,
            "index": self.command & self.index_mask,
            "root": RootEntry(self.stage_value, self.stage_mask, self.stage_control & 0x1F, (self.stage_control >> 8) & 1),
            "row": row,
        }

    def slot(self, collide=False):
        """The write slot of the open commit; returns the colliding lookup's result."""
        commit = self.open_commit
        if commit is None:
            raise ValueError("slot without an open commit")
        if commit["kind"] == CLEAR:
            self.collision = 0
        if commit["kind"] & ROOT:
            self.tables.root[commit["index"]] = commit["root"]
        if commit["kind"] & ROW:
            self.tables.rows[commit["index"]] = commit["row"]
        self.open_commit = None
        if collide:
            self.collision = 1
            return COLLISION_RESULT
        return None

    def lookup(self, vrf, addr):
        return self.tables.lookup(vrf, addr)

    def core_reset(self):
        """Root valid bits and the collision flag clear; rows, staging and an open commit stay."""
        for entry in self.tables.root:
            entry.valid = 0
        self.collision = 0

    def ring_reset(self):
        """Staging and the command stay; the node reads busy for 8 ring cycles."""
        self.post_reset_busy = 8
