from collections import namedtuple

MASK64 = (1 << 64) - 1
MASK36 = (1 << 36) - 1

KIND_2D = 0
KIND_ARRAY = 1
KIND_CUBE = 2
KIND_CUBE_ARRAY = 3

WRAP_REPEAT = 0
WRAP_MIRROR = 1
WRAP_CLAMP_EDGE = 2
WRAP_CLAMP_BORDER = 3

# texel size code to (bits, bw, bh)
SIZES = {
    0: (8, 3, 3),
    1: (16, 3, 2),
    2: (32, 2, 2),
    3: (64, 2, 1),
}

FACE_NAMES = ("+X", "-X", "+Y", "-Y", "+Z", "-Z")
FACE_INDEX = {name: index for index, name in enumerate(FACE_NAMES)}

# cube seam table: (face, edge) -> (new face, new x, new y), with
# 'j' the coordinate along the edge and 'k' standing for N-1-j
SEAM_TEXT = """
+X left   +Z  N-1  j
+X right  -Z  0    j
+X top    +Y  N-1  k
+X bottom -Y  N-1  j
-X left   -Z  N-1  j
-X right  +Z  0    j
-X top    +Y  0    j
-X bottom -Y  0    k
+Y left   -X  j    0
+Y right  +X  k    0
+Y top    -Z  k    0
+Y bottom +Z  j    0
-Y left   -X  k    N-1
-Y right  +X  j    N-1
-Y top    +Z  j    N-1
-Y bottom -Z  k    N-1
+Z left   -X  N-1  j
+Z right  +X  0    j
+Z top    +Y  j    N-1
+Z bottom -Y  j    0
-Z left   +X  N-1  j
-Z right  -X  0    j
-Z top    +Y  k    0
-Z bottom -Y  k    N-1
"""


def parse_seam_table(text):
    table = {}
    for line in text.strip().splitlines():
        face, edge, new_face, new_x, new_y = line.split()
        table[(FACE_INDEX[face], edge)] = (FACE_INDEX[new_face], new_x, new_y)
    return table


SEAM_TABLE = parse_seam_table(SEAM_TEXT)


# memory content

def mix64(z):
    z &= MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def block_word(address, word):
    return mix64(((address & MASK36) << 28) | ((word & 7) << 25))


def block_content(address):
    """512-bit little-endian content of a 64-byte block, byte 0 in bits 7:0."""
    content = 0
    for word in range(8):
        content |= block_word(address, word) << (64 * word)
    return content


# descriptor

DESCRIPTOR_FIELDS = (
    ("base", 0, 20),
    ("width_log2", 20, 4),
    ("height_log2", 24, 4),
    ("size", 28, 2),
    ("wrap_u", 30, 2),
    ("wrap_v", 32, 2),
    ("kind", 34, 2),
    ("last_mip", 36, 4),
    ("slice_log2", 40, 5),
    ("border", 45, 7),
    ("last_layer", 52, 12),
)

Descriptor = namedtuple("Descriptor", [name for name, _, _ in DESCRIPTOR_FIELDS])


def decode_descriptor(data):
    values = {}
    for name, low, width in DESCRIPTOR_FIELDS:
        values[name] = (data >> low) & ((1 << width) - 1)
    return Descriptor(**values)


def encode_descriptor(**fields):
    data = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        value = fields.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"descriptor field {name} = {value} does not fit {width} bits")
        data |= value << low
    unknown = set(fields) - set(Descriptor._fields)
    if unknown:
        raise ValueError(f"unknown descriptor fields {sorted(unknown)}")
    return data


def is_cube(desc):
    return desc.kind in (KIND_CUBE, KIND_CUBE_ARRAY)


# mip level and footprint origin

def mip_level(desc, req_mip):
    """Return (m, w, h), the level used and its width and height as log2."""
    m = min(req_mip, desc.last_mip)
    w = max(desc.width_log2 - m, 0)
    if is_cube(desc):
        h = w
    else:
        h = max(desc.height_log2 - m, 0)
    return m, w, h


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def footprint_origin(coordinate):
    """floor(coordinate / 256 - 0.5) for a signed 16.8 coordinate of 25 bits."""
    c = to_signed(coordinate, 25)
    origin = (c - 128) >> 8
    assert -(1 << 17) <= origin < (1 << 17)
    return origin


# wrap modes

def wrap(c, n_log2, mode):
    """Wrap one coordinate on an axis of 2^n_log2 texels.

    Returns (coordinate, border), where border is True when clamp to border
    finds the coordinate outside the level.
    """
    n = 1 << n_log2
    low = c & (n - 1)
    if mode == WRAP_REPEAT:
        return low, False
    if mode == WRAP_MIRROR:
        if (c >> n_log2) & 1:
            return n - 1 - low, False
        return low, False
    if mode == WRAP_CLAMP_EDGE:
        return min(max(c, 0), n - 1), False
    if 0 <= c < n:
        return c, False
    return c, True


# cube seams

def seam_term(term, j, n):
    if term == "j":
        return j
    if term == "k":
        return n - 1 - j
    if term == "N-1":
        return n - 1
    return int(term)


def cube_remap(face, x, y, n, table=None):
    """Move a cube texel that leaves its face to the neighbor face.

    Returns (face, x, y) with both coordinates in 0 .. n-1.
    """
    if table is None:
        table = SEAM_TABLE
    face = min(face, 5)
    x = min(max(x, -1), n)
    y = min(max(y, -1), n)
    x_out = x < 0 or x >= n
    y_out = y < 0 or y >= n
    if x_out and y_out:
        return face, min(max(x, 0), n - 1), min(max(y, 0), n - 1)
    if not x_out and not y_out:
        return face, x, y
    if x_out:
        edge = "left" if x < 0 else "right"
        j = y
    else:
        edge = "top" if y < 0 else "bottom"
        j = x
    new_face, new_x, new_y = table[(face, edge)]
    return new_face, seam_term(new_x, j, n), seam_term(new_y, j, n)


# block address

def morton(bx, by, lw, lh):
    k = min(lw, lh)
    index = 0
    for i in range(k):
        index |= ((bx >> i) & 1) << (2 * i)
        index |= ((by >> i) & 1) << (2 * i + 1)
    if lw > lh:
        index |= (bx >> k) << (2 * k)
    elif lh > lw:
        index |= (by >> k) << (2 * k)
    return index


def level0_log2(desc):
    _, bw, bh = SIZES[desc.size]
    if is_cube(desc):
        return max(desc.width_log2 - bw, 0) + max(desc.width_log2 - bh, 0)
    return max(desc.width_log2 - bw, 0) + max(desc.height_log2 - bh, 0)


def level_offset(l0, m):
    a = l0 + 1 - m
    if a >= 0:
        return (1 << (l0 + 1)) - (1 << a)
    return (1 << (l0 + 1)) - 1 - a


def slice_index(desc, layer, face):
    if desc.kind == KIND_2D:
        return 0
    if desc.kind == KIND_ARRAY:
        return min(layer, desc.last_layer)
    if desc.kind == KIND_CUBE:
        return face
    return 8 * min(layer, desc.last_layer) + face


def block_address(desc, m, w, h, x, y, slice_number):
    """Return (address, texel index in the block) of texel (x, y) of level m."""
    _, bw, bh = SIZES[desc.size]
    bx = x >> bw
    by = y >> bh
    tx = x & ((1 << bw) - 1)
    ty = y & ((1 << bh) - 1)
    lw = max(w - bw, 0)
    lh = max(h - bh, 0)
    address = desc.base << 16
    address |= slice_number << desc.slice_log2
    address |= level_offset(level0_log2(desc), m)
    address |= morton(bx, by, lw, lh)
    return address & MASK36, (ty << bw) + tx


# bank, set and tag

def fold(address):
    return (((address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF) ^ ((address >> 32) & 0xF)


def bank_set_tag(address):
    index = (address & 0xFF) ^ fold(address)
    return index & 3, index >> 2, address >> 8


def address_from_tag_index(tag, index):
    upper = tag << 8
    return upper | (index ^ fold(upper))


# texel value

def texel_value(content, texel_index, size):
    bits = SIZES[size][0]
    return (content >> (texel_index * bits)) & ((1 << bits) - 1)


def border_value(color, size):
    return color & ((1 << SIZES[size][0]) - 1)


# footprint

Slot = namedtuple("Slot", "wanted border face x y address texel_index")
Block = namedtuple("Block", "address bank set tag slots")
Result = namedtuple("Result", "tag texels blocks passes slots")


def split_passes(slots):
    """Group the slots' blocks and split them into passes.

    Returns (blocks, passes). Blocks are ordered by their lowest slot, and
    each pass is a list of four entries (one per bank), a block index or None.
    """
    order = []
    uses = {}
    for number, slot in enumerate(slots):
        if not slot.wanted or slot.border:
            continue
        if slot.address not in uses:
            uses[slot.address] = []
            order.append(slot.address)
        uses[slot.address].append(number)
    blocks = []
    per_bank = [[], [], [], []]
    for address in order:
        bank, set_number, tag = bank_set_tag(address)
        per_bank[bank].append(len(blocks))
        blocks.append(Block(address, bank, set_number, tag, tuple(uses[address])))
    count = max(1, max(len(entries) for entries in per_bank))
    passes = []
    for p in range(count):
        passes.append([entries[p] if p < len(entries) else None for entries in per_bank])
    return blocks, passes


class TextureCacheModel:
    """Descriptor and border SRAMs plus a memory, answering footprints."""

    def __init__(self, memory=block_content, seam_table=None):
        self.memory = memory
        self.seam_table = seam_table
        self.descriptors = [None] * 128
        self.borders = [None] * 128

    def write_descriptor(self, index, data):
        self.descriptors[index] = data & MASK64

    def write_border(self, index, data):
        self.borders[index] = data & MASK64

    def invalidate(self):
        # no visible effect: the model holds no lines
        pass

    def descriptor(self, index):
        data = self.descriptors[index]
        if data is None:
            raise ValueError(f"descriptor {index} read before it was written")
        return decode_descriptor(data)

    def resolve(self, desc, u, v, layer, face, req_mip, mask):
        m, w, h = mip_level(desc, req_mip)
        x0 = footprint_origin(u)
        y0 = footprint_origin(v)
        slots = []
        for number, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            wanted = bool((mask >> number) & 1)
            if not wanted:
                slots.append(Slot(False, False, None, None, None, None, None))
                continue
            x = x0 + dx
            y = y0 + dy
            texel_face = None
            if is_cube(desc):
                texel_face, x, y = cube_remap(face, x, y, 1 << w, self.seam_table)
                border = False
            else:
                x, border_x = wrap(x, w, desc.wrap_u)
                y, border_y = wrap(y, h, desc.wrap_v)
                border = border_x or border_y
            if border:
                slots.append(Slot(True, True, texel_face, x, y, None, None))
                continue
            slice_number = slice_index(desc, layer, texel_face)
            address, texel_index = block_address(desc, m, w, h, x, y, slice_number)
            slots.append(Slot(True, False, texel_face, x, y, address, texel_index))
        return slots

    def request(self, u, v, layer, face, mip, desc_index, mask, tag):
        desc = self.descriptor(desc_index)
        slots = self.resolve(desc, u, v, layer, face, mip, mask)
        blocks, passes = split_passes(slots)
        contents = {}
        texels = []
        for slot in slots:
            if not slot.wanted:
                texels.append(0)
            elif slot.border:
                color = self.borders[desc.border]
                if color is None:
                    raise ValueError(f"border color {desc.border} read before it was written")
                texels.append(border_value(color, desc.size))
            else:
                if slot.address not in contents:
                    contents[slot.address] = self.memory(slot.address)
                texels.append(texel_value(contents[slot.address], slot.texel_index, desc.size))
        return Result(tag, texels, blocks, passes, slots)


# vector files

Request = namedtuple("Request", "u v layer face mip desc mask tag")


def format_request(request):
    return "R {:07x} {:07x} {:03x} {:x} {:x} {:02x} {:x} {:05x}".format(
        request.u & 0x1FFFFFF, request.v & 0x1FFFFFF, request.layer, request.face,
        request.mip, request.desc, request.mask, request.tag)


def format_expect(result):
    return "E {:05x} {}".format(result.tag, " ".join(f"{texel:016x}" for texel in result.texels))


def read_vectors(lines):
    """Parse a vector file into a list of (kind, fields) items, comments dropped."""
    items = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(" ")
        kind = words[0]
        counts = {"D": 2, "B": 2, "I": 0, "R": 8, "E": 5}
        if kind not in counts or len(words) - 1 != counts[kind]:
            raise ValueError(f"line {number}: cannot parse '{line}'")
        items.append((kind, [int(word, 16) for word in words[1:]]))
    return items


def run_vectors(items, model=None):
    """Run parsed vector items through the model.

    Returns (results, expected): the model's results for the R lines and the
    E lines' (tag, texels), both in file order.
    """
    if model is None:
        model = TextureCacheModel()
    results = []
    expected = []
    for kind, fields in items:
        if kind == "D":
            model.write_descriptor(fields[0], fields[1])
        elif kind == "B":
            model.write_border(fields[0], fields[1])
        elif kind == "I":
            model.invalidate()
        elif kind == "R":
            u, v, layer, face, mip, desc, mask, tag = fields
            results.append(model.request(to_signed(u, 25), to_signed(v, 25), layer, face, mip, desc, mask, tag))
        else:
            expected.append((fields[0], fields[1:]))
    return results, expected
