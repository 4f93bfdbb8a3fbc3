#!/usr/bin/env python3
import contextlib
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors
import tex_model as tm


def check_mix64():
    # first two outputs of SplitMix64 seeded with 0
    assert tm.mix64(0x9E3779B97F4A7C15) == 0xE220A8397B1DCDAF
    assert tm.mix64(0x3C6EF372FE94F82A) == 0x6E789E6AA1B965F4
    assert tm.block_word(0x123456789, 5) == tm.mix64(0x123456789A000000)
    content = tm.block_content(0xABCDE)
    for word in range(8):
        value = tm.block_word(0xABCDE, word)
        for byte in range(8):
            assert (content >> (8 * (8 * word + byte))) & 0xFF == (value >> (8 * byte)) & 0xFF


def check_descriptor():
    assert tm.encode_descriptor(last_layer=0xFFF) == 0xFFF << 52
    assert tm.encode_descriptor(border=1) == 1 << 45
    assert tm.encode_descriptor(slice_log2=31) == 31 << 40
    assert tm.encode_descriptor(last_mip=15) == 15 << 36
    assert tm.encode_descriptor(kind=3, wrap_v=2, wrap_u=1, size=3) == (3 << 34) | (2 << 32) | (1 << 30) | (3 << 28)
    assert tm.encode_descriptor(height_log2=9, width_log2=10, base=0xFFFFF) == (9 << 24) | (10 << 20) | 0xFFFFF
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(64)
        assert tm.encode_descriptor(**tm.decode_descriptor(data)._asdict()) == data


def check_origin():
    cases = [
        (0, -1), (127, -1), (128, 0), (383, 0), (384, 1),
        (0x1FFFFFF, -1), (0x1FFFF80, -1), (0x1FFFF7F, -2),
        (0x1000000, -65537), (0x1000080, -65536), (0x0FFFFFF, 65535),
        (10 * 256 + 128, 10), (-3 * 256, -4),
    ]
    for raw, expected in cases:
        assert tm.footprint_origin(raw) == expected, (hex(raw), expected)


def check_wrap():
    repeat, mirror, edge, border = 0, 1, 2, 3
    cases = [
        (5, 3, repeat, 5, False), (8, 3, repeat, 0, False), (-1, 3, repeat, 7, False), (-9, 3, repeat, 7, False),
        (-1, 3, mirror, 0, False), (8, 3, mirror, 7, False), (9, 3, mirror, 6, False), (-8, 3, mirror, 7, False),
        (-9, 3, mirror, 7, False), (16, 3, mirror, 0, False), (3, 3, mirror, 3, False),
        (-1, 0, mirror, 0, False), (1, 0, mirror, 0, False),
        (-5, 3, edge, 0, False), (8, 3, edge, 7, False), (7, 3, edge, 7, False), (65536, 2, edge, 3, False),
        (-1, 3, border, None, True), (8, 3, border, None, True), (0, 3, border, 0, False), (7, 3, border, 7, False),
    ]
    for c, n_log2, mode, expected, is_border in cases:
        value, flag = tm.wrap(c, n_log2, mode)
        assert flag == is_border, (c, n_log2, mode)
        if not is_border:
            assert value == expected, (c, n_log2, mode, value)


def cube_direction(face, s, t):
    sc = 2 * s - 1
    tc = 2 * t - 1
    return {
        0: (1, -tc, -sc),
        1: (-1, -tc, sc),
        2: (sc, 1, tc),
        3: (sc, -1, -tc),
        4: (sc, -tc, 1),
        5: (-sc, -tc, -1),
    }[face]


def cube_project(direction, n):
    rx, ry, rz = direction
    major = max(abs(rx), abs(ry), abs(rz))
    if abs(rx) == major:
        face, sc, tc = (0, -rz, -ry) if rx > 0 else (1, rz, -ry)
    elif abs(ry) == major:
        face, sc, tc = (2, rx, rz) if ry > 0 else (3, rx, -rz)
    else:
        face, sc, tc = (4, rx, -ry) if rz > 0 else (5, -rx, -ry)
    s = (sc / major + 1) / 2
    t = (tc / major + 1) / 2
    return face, int(s * n // 1), int(t * n // 1)


def check_cube_seams():
    # every edge texel against the cube geometry, taken at the texel center
    for n in (1, 2, 4, 8):
        for face in range(6):
            for j in range(n):
                for x, y in ((-1, j), (n, j), (j, -1), (j, n)):
                    s = Fraction(2 * x + 1, 2 * n)
                    t = Fraction(2 * y + 1, 2 * n)
                    expected = cube_project(cube_direction(face, s, t), n)
                    assert tm.cube_remap(face, x, y, n) == expected, (n, face, x, y, expected)

    # limits, corners and the spare face numbers
    assert tm.cube_remap(0, -40, 3, 8) == tm.cube_remap(0, -1, 3, 8)
    assert tm.cube_remap(3, 2, 900, 8) == tm.cube_remap(3, 2, 8, 8)
    assert tm.cube_remap(2, -1, -1, 8) == (2, 0, 0)
    assert tm.cube_remap(2, 8, -5, 8) == (2, 7, 0)
    assert tm.cube_remap(4, -3, 8, 8) == (4, 0, 7)
    assert tm.cube_remap(1, 100, 100, 8) == (1, 7, 7)
    assert tm.cube_remap(6, 3, 4, 8) == (5, 3, 4)
    assert tm.cube_remap(7, -1, 4, 8) == tm.cube_remap(5, -1, 4, 8)


def check_morton():
    assert tm.morton(0b101, 0b011, 3, 3) == 0b011011
    assert tm.morton(0b1011, 0b1, 4, 1) == 0b10111
    assert tm.morton(0b1, 0b1101, 1, 4) == 0b11011
    assert tm.morton(5, 0, 3, 0) == 5
    assert tm.morton(0, 0, 0, 0) == 0
    for lw, lh in ((3, 3), (4, 1), (0, 3), (2, 5)):
        seen = {tm.morton(bx, by, lw, lh) for bx in range(1 << lw) for by in range(1 << lh)}
        assert seen == set(range(1 << (lw + lh))), (lw, lh)


def check_level_offset():
    assert [tm.level_offset(3, m) for m in range(8)] == [0, 8, 12, 14, 15, 16, 17, 18]
    assert [tm.level_offset(0, m) for m in range(4)] == [0, 1, 2, 3]
    assert tm.level_offset(19, 1) == 1 << 19

    def desc(kind, size, wl, hl):
        return tm.decode_descriptor(tm.encode_descriptor(
            kind=kind, size=size, width_log2=wl, height_log2=hl, last_mip=15))

    # every 2D level has a slot of its own size, aligned for the OR
    for size in range(4):
        for wl in range(16):
            for hl in range(16):
                problems, _ = gen_vectors.span_bits(desc(tm.KIND_2D, size, wl, hl)._replace(slice_log2=31))
                assert not problems, (size, wl, hl, problems)

    # every cube level has a slot of its own size, for square and oblong tiles
    for size in range(4):
        for wl in range(16):
            problems, _ = gen_vectors.span_bits(desc(tm.KIND_CUBE, size, wl, 0)._replace(slice_log2=31))
            assert not problems, (size, wl, problems)


def check_hash():
    assert tm.bank_set_tag(0x123456789) == (1, 0x22, 0x1234567)
    assert tm.bank_set_tag(0xF00000000) == (3, 0x03, 0xF000000)
    rng = random.Random(2)
    for _ in range(2000):
        address = rng.getrandbits(36)
        bank, set_number, tag = tm.bank_set_tag(address)
        assert tm.address_from_tag_index(tag, (set_number << 2) | bank) == address


def slot(address, border=False, wanted=True):
    return tm.Slot(wanted, border, 0, 0, 0, address, 0)


def bank_address(bank, number):
    # zero fold, so the low two bits pick the bank
    return (number << 2) | bank


def check_passes():
    a, b, c, d = (bank_address(2, number) for number in (1, 2, 3, 4))
    blocks, passes = tm.split_passes([slot(a), slot(b), slot(c), slot(d)])
    assert [block.address for block in blocks] == [a, b, c, d]
    assert passes == [[None, None, 0, None], [None, None, 1, None], [None, None, 2, None], [None, None, 3, None]]

    e, f = bank_address(0, 9), bank_address(3, 1)
    blocks, passes = tm.split_passes([slot(f), slot(e), slot(f), slot(e)])
    assert [(block.address, block.slots) for block in blocks] == [(f, (0, 2)), (e, (1, 3))]
    assert passes == [[1, None, None, 0]]

    g, h = bank_address(1, 5), bank_address(1, 6)
    blocks, passes = tm.split_passes([slot(h, wanted=False), slot(g, border=True), slot(h), slot(g)])
    assert [(block.address, block.slots) for block in blocks] == [(h, (2,)), (g, (3,))]
    assert passes == [[None, 0, None, None], [None, 1, None, None]]

    blocks, passes = tm.split_passes([slot(a, border=True), slot(0, wanted=False), slot(b, border=True), slot(0, wanted=False)])
    assert blocks == [] and passes == [[None, None, None, None]]


def check_request():
    model = tm.TextureCacheModel()
    model.write_descriptor(3, tm.encode_descriptor(
        kind=tm.KIND_2D, size=2, width_log2=6, height_log2=5, base=0x12345, slice_log2=12, last_mip=6, border=7))
    model.write_border(7, 0x1122334455667788)

    def word(address, number, high):
        return (tm.block_word(address, number) >> (32 if high else 0)) & 0xFFFFFFFF

    a0, a1 = 0x123450086, 0x123450087
    result = model.request(11 * 256 + 133, 21 * 256 + 200, 77, 3, 1, 3, 0xF, 0x2ABCD)
    assert result.tag == 0x2ABCD
    assert result.texels == [word(a0, 3, True), word(a1, 2, False), word(a0, 5, True), word(a1, 4, False)]
    assert [(block.address, block.bank, block.set, block.slots) for block in result.blocks] == [
        (a0, 1, 0x38, (0, 2)), (a1, 0, 0x38, (1, 3))]
    assert len(result.passes) == 1
    result = model.request(11 * 256 + 133, 21 * 256 + 200, 0, 0, 1, 3, 0xB, 1)
    assert result.texels[2] == 0 and result.texels[3] == word(a1, 4, False)

    model.write_descriptor(4, tm.encode_descriptor(
        kind=tm.KIND_2D, size=0, width_log2=3, height_log2=3, wrap_u=3, wrap_v=2, base=0x40, slice_log2=2, border=7))
    result = model.request(-256 + 128, 0x1FFFFFF, 0, 0, 0, 4, 0xE, 2)
    assert result.texels[0] == 0 and result.texels[2] == 0x88
    assert result.texels[1] == tm.block_word(0x400000, 0) & 0xFF
    assert result.texels[3] == tm.block_word(0x400000, 0) & 0xFF

    model.write_descriptor(9, tm.encode_descriptor(
        kind=tm.KIND_CUBE_ARRAY, size=2, width_log2=3, base=0x777, slice_log2=5, last_layer=3, border=7))
    result = model.request(-256 + 128, 3 * 256 + 128, 9, 1, 0, 9, 0xF, 3)
    assert [block.address for block in result.blocks] == [0x77703A1, 0x7770320, 0x77703A3, 0x7770322]
    assert result.texels == [word(0x77703A1, 7, True), word(0x7770320, 6, False),
                             word(0x77703A3, 1, True), word(0x7770322, 0, False)]


def read_basic():
    with open(gen_vectors.BASIC) as handle:
        return handle.read()


def check_regenerate(text=None):
    if text is None:
        text = read_basic()
    generated, _ = gen_vectors.generate()
    assert text == generated, "tests/cases/basic.vec differs from what model/gen_vectors.py writes"


def check_vectors(text=None):
    if text is None:
        text = read_basic()
    lines = text.splitlines()
    assert lines[0] == gen_vectors.HEADER
    items = tm.read_vectors(lines)
    results, expected = tm.run_vectors(items)
    assert len(results) == len(expected) and 250 <= len(results) <= 350
    for result, (tag, texels) in zip(results, expected):
        assert (result.tag, result.texels) == (tag, texels), hex(tag)

    # coverage of the mix the file must hold
    kinds = [kind for kind, _ in items]
    first_request = kinds.index("R")
    assert "D" in kinds[first_request:] and "B" in kinds[first_request:] and "I" in kinds[first_request:]
    requests = [fields for kind, fields in items if kind == "R"]
    assert any(fields[6] == 0 for fields in requests)
    assert any(fields[3] >= 6 for fields in requests)
    assert any(tm.to_signed(fields[0], 25) < 0 for fields in requests)
    assert max(len(result.passes) for result in results) >= 3
    assert sum(len(result.passes) > 1 for result in results) >= 20
    assert any(all(slot.border for slot in result.slots) for result in results)
    addresses = [block.address for result in results for block in result.blocks]
    assert len(addresses) - len(set(addresses)) >= 50

    # address terms never overlap, before and after the rewrite
    table = {}
    for kind, fields in items:
        if kind == "D":
            table[fields[0]] = fields[1]
            assert not gen_vectors.check_layout(sorted(table.items()))
    used = {fields[5] for fields in requests}
    assert set(table) >= used


CHECKS = [
    check_mix64, check_descriptor, check_origin, check_wrap, check_cube_seams, check_morton,
    check_level_offset, check_hash, check_passes, check_request, check_regenerate, check_vectors,
]


# wrong inputs, one for each check, each of which must make that check fail

def wrong_mix64(z):
    z &= tm.MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & tm.MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & tm.MASK64
    return z ^ (z >> 32)


def wrong_wrap(c, n_log2, mode):
    if mode == tm.WRAP_MIRROR:
        mode = tm.WRAP_REPEAT
    return right["wrap"](c, n_log2, mode)


def wrong_morton(bx, by, lw, lh):
    return right["morton"](by, bx, lh, lw)


def wrong_level_offset(l0, m):
    a = l0 + 1 - m
    if a >= 0:
        return (1 << (l0 + 1)) - (1 << a)
    return (1 << (l0 + 1)) - a


def wrong_fold(address):
    return ((address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF


def wrong_split_passes(slots):
    blocks, passes = right["split_passes"](slots)
    return blocks, passes[::-1]


def wrong_seams():
    table = dict(tm.SEAM_TABLE)
    table[(0, "top")] = (2, "N-1", "j")
    return table


def wrong_fields():
    fields = list(tm.DESCRIPTOR_FIELDS)
    fields[9] = ("border", 46, 7)
    return tuple(fields)


def wrong_vector_text():
    text = read_basic()
    position = text.index("\nE ") + 30
    digit = "1" if text[position] != "1" else "2"
    return text[:position] + digit + text[position + 1:]


right = {name: getattr(tm, name) for name in ("wrap", "morton", "split_passes")}

MUTANTS = [
    (check_mix64, "last shift of mix64 by 32", {"mix64": wrong_mix64}),
    (check_descriptor, "border field at bit 46", {"DESCRIPTOR_FIELDS": wrong_fields()}),
    (check_origin, "floor(u / 256) without the half texel", {"footprint_origin": lambda c: tm.to_signed(c, 25) >> 8}),
    (check_wrap, "mirrored repeat taken as repeat", {"wrap": wrong_wrap}),
    (check_cube_seams, "+X top edge without the reversal", {"SEAM_TABLE": wrong_seams()}),
    (check_morton, "y bits below x bits", {"morton": wrong_morton}),
    (check_level_offset, "offset past the last full level one high", {"level_offset": wrong_level_offset}),
    (check_hash, "fold without A[35:32]", {"fold": wrong_fold}),
    (check_passes, "passes in reverse order", {"split_passes": wrong_split_passes}),
    (check_request, "border color not masked", {"border_value": lambda color, size: color}),
    (check_regenerate, "one texel digit changed in basic.vec", "text"),
    (check_vectors, "one texel digit changed in basic.vec", "text"),
]


@contextlib.contextmanager
def patched(replacements):
    saved = {name: getattr(tm, name) for name in replacements}
    for name, value in replacements.items():
        setattr(tm, name, value)
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(tm, name, value)


def run_checks():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {error}")
    return failed


def run_mutants():
    failed = 0
    for check, description, replacements in MUTANTS:
        try:
            if replacements == "text":
                check(wrong_vector_text())
            else:
                with patched(replacements):
                    check()
        except AssertionError:
            print(f"pass  {check.__name__} fails on: {description}")
            continue
        failed += 1
        print(f"FAIL  {check.__name__} still passes on: {description}")
    return failed


def main():
    failed = run_checks()
    if "--mutants" in sys.argv[1:]:
        failed += run_mutants()
    if failed:
        print(f"{failed} failed")
        sys.exit(1)
    print("all passed")


if __name__ == "__main__":
    main()
