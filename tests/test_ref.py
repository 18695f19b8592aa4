# Reference model tests

import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import irl_ref as ref  # noqa: E402

PROOF = ROOT / "scripts" / "seed_proof.py"
BAD_TABLE = ROOT / "tests" / "cases" / "bad_seed_pkg.sv"


def long_division(body):
    """Remainder of body * x^16 by 0x18005, one quotient bit at a time."""
    dividend = body << 16
    divisor = 0x18005
    for degree in range(256 + 15, 15, -1):
        if (dividend >> degree) & 1:
            dividend ^= divisor << (degree - 16)
    return dividend


def sample_bodies(count, seed):
    generator = random.Random(seed)
    bodies = [0, (1 << 256) - 1, 1, 1 << 255]
    bodies += [generator.getrandbits(256) for _ in range(count)]
    return bodies


def run_proof(*arguments):
    result = subprocess.run([sys.executable, str(PROOF), *arguments], capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


# CRC

def test_crc_matches_long_division():
    for body in sample_bodies(300, 1):
        assert ref.crc_remainder(body) == long_division(body)


def test_crc_columns_match_unit_bodies():
    columns = ref.crc_columns()
    for bit in range(ref.BODY):
        assert ref.crc_remainder(1 << bit) == columns[ref.frame_position(bit)]
    for bit in range(ref.CRC_W):
        assert columns[ref.frame_position(ref.BODY + bit)] == 1 << bit


def test_syndrome_is_sum_of_columns():
    generator = random.Random(2)
    columns = ref.crc_columns()
    for _ in range(50):
        frame = generator.getrandbits(ref.FRAME)
        expected = 0
        for bit in range(ref.FRAME):
            if (frame >> bit) & 1:
                expected ^= columns[ref.frame_position(bit)]
        assert ref.syndrome(frame) == expected


def test_crc_matches_rtl(tmp_path):
    simulator = shutil.which("iverilog")
    assert simulator, "iverilog is needed to run irl_pkg::crc_remainder"
    bodies = sample_bodies(12, 3)
    lines = ["module crc_bench;", "  import irl_pkg::*;", "  import irl_seed_pkg::*;", "  initial begin"]
    for body in bodies:
        lines.append(f"    $display(\"crc %04h\", crc_remainder(256'h{body:064x}));")
    for seq in range(ref.SEQS):
        lines.append(f"    $display(\"seed %04h\", seed(6'd{seq}));")
    lines += ["  end", "endmodule"]
    bench = tmp_path / "crc_bench.sv"
    bench.write_text("\n".join(lines) + "\n")
    image = tmp_path / "crc_bench.vvp"
    sources = [str(ROOT / "rtl" / "irl_pkg.sv"), str(ROOT / "rtl" / "irl_seed_pkg.sv"), str(bench)]
    subprocess.run([simulator, "-g2012", "-o", str(image), *sources], check=True)
    output = subprocess.run(["vvp", "-n", str(image)], check=True, capture_output=True, text=True).stdout
    crcs = [int(line.split()[1], 16) for line in output.splitlines() if line.startswith("crc ")]
    seeds = [int(line.split()[1], 16) for line in output.splitlines() if line.startswith("seed ")]
    assert crcs == [ref.crc_remainder(body) for body in bodies]
    assert seeds == ref.seed_table()


# Seed table

def test_seed_proof_passes():
    result = run_proof("--check", str(ROOT / "rtl" / "irl_seed_pkg.sv"))
    assert result.returncode == 0
    assert "PASSED" in result.stdout


def test_seed_proof_fails_on_bad_table():
    result = run_proof("--check", str(BAD_TABLE))
    assert result.returncode == 1
    assert "FAIL property 4" in result.stdout


def test_committed_table_is_generated():
    assert (ROOT / "rtl" / "irl_seed_pkg.sv").read_text() == ref.seed_package_text(ref.seed_table())


@pytest.mark.parametrize("fault", ["odd", "control", "missing", "unparsed", "twice"])
def test_seed_proof_fails_on_faults(tmp_path, fault):
    seeds = list(ref.seed_table())
    text = ref.seed_package_text(seeds)
    if fault == "odd":
        seeds[5] ^= 1
        text = ref.seed_package_text(seeds)
    elif fault == "control":
        seeds[7] = ref.CTRL_MASK ^ 0x0003
        text = ref.seed_package_text(seeds)
    elif fault == "missing":
        text = text.replace("      6'd40: value = 16'h%04X;\n" % seeds[40], "")
    elif fault == "unparsed":
        text = text.replace("6'd12: value", "6'd12: valve")
    elif fault == "twice":
        text = text.replace("6'd13:", "6'd14:")
    path = tmp_path / "seed_pkg.sv"
    path.write_text(text)
    assert text != ref.seed_package_text(ref.seed_table())
    result = run_proof("--check", str(path))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_judge():
    seeds = ref.seed_table()
    generator = random.Random(4)
    body = generator.getrandbits(ref.BODY)

    frame = ref.data_frame(body, 10)
    assert ref.judge(frame, 10, 0) == (ref.KIND_DATA, 0)
    assert ref.judge(frame, 9, 0) == (ref.KIND_BAD, None)
    assert ref.judge(frame, 8, 2) == (ref.KIND_DATA, 2)
    assert ref.judge(frame, 8, 1) == (ref.KIND_BAD, None)
    assert ref.judge(frame, 10, 4) == (ref.KIND_BAD, None)
    assert ref.judge(ref.data_frame(body, 63), 62, 3) == (ref.KIND_DATA, 1)
    assert ref.judge(ref.data_frame(body, 1), 62, 3) == (ref.KIND_DATA, 3)

    control = ref.control_frame(ref.control_body(type=ref.TYPE_NAK, seq=5))
    assert ref.judge(control, 0, 0) == (ref.KIND_CONTROL, None)
    assert ref.judge(control, 0, 4) == (ref.KIND_CONTROL, None)

    # Flip every single bit and sample bit pairs
    for bit in range(ref.FRAME):
        assert ref.judge(frame ^ (1 << bit), 7, 3) == (ref.KIND_BAD, None)
        assert ref.judge(control ^ (1 << bit), 7, 3) == (ref.KIND_BAD, None)
    for _ in range(300):
        first, second = generator.sample(range(ref.FRAME), 2)
        error = (1 << first) | (1 << second)
        assert ref.judge(frame ^ error, 10, 0)[0] == ref.KIND_BAD
        assert ref.judge(control ^ error, 10, 3)[0] == ref.KIND_BAD
    assert ref.frame_crc(body, 3) == ref.crc_remainder(body) ^ seeds[3]


# CONTROL body

def test_control_round_trip():
    generator = random.Random(5)
    for _ in range(200):
        fields = {name: generator.randrange(1 << width) for name, (_, width) in ref.CONTROL_FIELDS.items()}
        body = ref.control_body(**fields)
        assert body < 1 << 38
        assert ref.parse_control(body) == fields
        assert ref.parse_control(body | (generator.getrandbits(218) << 38)) == fields


def test_control_field_layout():
    assert ref.control_body(type=4) == 4
    assert ref.control_body(seq=63) == 63 << 4
    assert ref.control_body(skip_valid=1) == 1 << 18
    assert ref.control_body(rx_row_seq=1) == 1 << 31
    assert ref.control_body(dead=1) == 1 << 37
    with pytest.raises(ValueError):
        ref.control_body(link=8)
    with pytest.raises(KeyError):
        ref.control_body(colour=1)


# Track steering

def dead_sets(spares, seed):
    """Dead-track sets of every size, at both ends, clustered and scattered."""
    tracks = ref.FRAME + spares
    generator = random.Random(seed)
    sets = []
    for count in range(spares + 1):
        sets.append(list(range(count)))
        sets.append(list(range(tracks - count, tracks)))
        sets.append(generator.sample(range(tracks), count))
        start = generator.randrange(tracks - count + 1)
        sets.append(list(range(start, start + count)))
        if count >= 2:
            middle = generator.sample(range(1, tracks - 1), count - 2)
            sets.append(sorted(set([0, tracks - 1] + middle)))
    return sets


@pytest.mark.parametrize("spares", [8, 16, 24])
def test_shift_round_trip(spares):
    tracks = ref.FRAME + spares
    generator = random.Random(spares)
    for dead in dead_sets(spares, spares + 100):
        dead_map = ref.map_from_dead(dead)
        ref.check_collisions(dead_map, spares)
        tx_selects = ref.level_selects(dead_map, "tx", spares)
        rx_selects = ref.level_selects(dead_map, "rx", spares)
        assert len(tx_selects) == len(rx_selects) == ref.LEVELS
        assert all(select >> tracks == 0 for select in tx_selects + rx_selects)
        for _ in range(3):
            frame = generator.getrandbits(ref.FRAME)
            fill = generator.getrandbits(tracks)
            direct = ref.tx_shift_direct(frame, dead_map, fill, spares)
            network = ref.tx_shift(frame, dead_map, fill, spares, tx_selects)
            assert network == direct
            assert ref.rx_unshift(network, dead_map, spares, rx_selects) == frame
            assert ref.rx_unshift_direct(network, dead_map, spares) == frame
            unused = ((1 << tracks) - 1) & ~ref.used_tracks(dead_map, spares)
            assert network & unused == fill & unused
            for track in dead:
                assert ((network ^ fill) >> track) & 1 == 0


def test_offsets_never_decrease():
    for dead in dead_sets(ref.SPARES, 7):
        moves = ref.offsets(ref.map_from_dead(dead))
        assert moves == sorted(moves)
        assert moves[-1] <= ref.SPARES


def test_wrong_select_breaks_network():
    dead_map = ref.map_from_dead([0, 100, 101, 287])
    frame = random.Random(8).getrandbits(ref.FRAME)
    selects = ref.level_selects(dead_map, "tx")
    selects[4] ^= 1 << 150
    assert ref.tx_shift(frame, dead_map, 0, selects=selects) != ref.tx_shift_direct(frame, dead_map, 0)


def test_map_over_spares_refused():
    with pytest.raises(ValueError):
        ref.track_of_bit(ref.map_from_dead(range(ref.SPARES + 1)))


# PRBS-7

def test_prbs7():
    seeds = [ref.prbs7_seed(track) for track in range(ref.TRACKS)]
    assert all(0 < seed < 128 for seed in seeds)
    assert all(seeds[track] != seeds[track + 1] for track in range(ref.TRACKS - 1))
    for track in (0, 1, 126, 127, 287):
        bits = ref.prbs7_sequence(track, 300)
        assert bits[:127] == bits[127:254]
        assert len({tuple(bits[start:start + 7]) for start in range(127)}) == 127
        for index in range(7, 300):
            assert ref.prbs7_predict(bits[:index]) == bits[index]
    word = ref.prbs7_word(9)
    assert all((word >> track) & 1 == ref.prbs7_sequence(track, 10)[9] for track in range(ref.TRACKS))


# Deskew

def test_deskew():
    arrivals = [5, 6, 7, 5, 9, None]
    live = [True, True, True, True, False, False]
    assert ref.deskew(arrivals, live) == [2, 1, 0, 2, 0, 0]
    assert ref.late_tracks(arrivals) == [4]
    with pytest.raises(ValueError):
        ref.deskew(arrivals, [True] * 5 + [False])
    with pytest.raises(ValueError):
        ref.deskew(arrivals, [True] * 4 + [False, True])
    assert ref.deskew([3, 3, 3], [True, False, True]) == [0, 0, 0]


# Row steering

@pytest.mark.parametrize("skip", range(ref.LINKS))
def test_steering(skip):
    links = [ref.link_of_row(row, skip) for row in range(ref.ROWS)]
    assert sorted(links + [skip]) == list(range(ref.LINKS))
    assert ref.row_of_link(skip, skip) == ref.ROW_NONE
    for row, link in enumerate(links):
        assert ref.row_of_link(link, skip) == row
        assert ref.row_of_link(ref.far_link(link), ref.far_skip(skip)) == ref.far_row(row)
    assert ref.far_link(ref.far_link(3)) == 3
    assert ref.far_skip(skip) == 7 - skip
