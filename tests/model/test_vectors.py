# ----------------------------------------------------------------------
# test_vectors.py
# Committed vectors: format, model replay, decode
# ----------------------------------------------------------------------

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

from model import Beat, Descriptor, EgressBeat, Patch, assemble
from model.assembler import DEFAULT_WINDOW, ERROR_DESC
from model.beats import (
    KIND_DESCRIPTOR, KIND_LENGTHS, KIND_LITERALS, KIND_SEQUENCES, KIND_TREE, beat_bytes, kind_of,
    lane_of, lengths_from_beats, sequences_from_beats,
)
from model.reference import check_frames, frames_from_egress

CASES = Path(__file__).resolve().parents[1] / "cases"
NAMES = [
    "edges", "random", "allfinish", "burst", "lone", "block_time", "far", "tables", "small",
    "workload", "incompressible", "drain", "filler", "lengths",
]
WIDTHS = {"ingress.hex": 131, "egress.hex": 145, "patch.hex": 20, "counts.hex": 8}

# Generator, for the error flags that each case raises on purpose
generator_spec = importlib.util.spec_from_file_location("gen_cases", CASES / "gen_cases.py")
GENERATOR = importlib.util.module_from_spec(generator_spec)
generator_spec.loader.exec_module(GENERATOR)


def read_hex(path, width):
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    lines = lines[:-1]
    for line in lines:
        assert len(line) == width and all(char in "0123456789abcdef" for char in line), line[:40]
    return [int(line, 16) for line in lines]


def load(name):
    folder = CASES / name
    ingress = [
        Beat(value & (2**512 - 1), (value >> 512) & 0xFF, bool((value >> 520) & 1))
        for value in read_hex(folder / "ingress.hex", 131)
    ]
    egress = [
        EgressBeat(value & (2**512 - 1), (value >> 512) & (2**64 - 1), bool((value >> 576) & 1))
        for value in read_hex(folder / "egress.hex", 145)
    ]
    patches = [Patch(value >> 64, value & (2**64 - 1)) for value in read_hex(folder / "patch.hex", 20)]
    counts = read_hex(folder / "counts.hex", 8)
    return ingress, egress, patches, counts


def window_size(window_descriptor):
    """Window size in bytes, RFC 8878 section 3.1.1.1.2."""
    base = 1 << (10 + (window_descriptor >> 3))
    return base + (base >> 3) * (window_descriptor & 7)


def descriptor_fault(block):
    """Descriptor error of a blocks.json entry, by the interface's rules."""
    return (
        block["mode"] not in ("raw", "compressed", "repeat")
        or block["L"] > 4096
        or block["S"] > 512
        or block["size"] > 4096
        or block["L"] + 3 * block["S"] > 4096
        or (block["mode"] == "compressed" and not 1 <= block["T"] <= 128)
    )


def contents_from_ingress(beats, offsets=None):
    """Frame contents rebuilt from the ingress beats alone, RFC 8878 section 3.1.1.5.

    Every resolved match offset is appended to offsets when a list is given.
    """
    open_blocks = {}
    order = []
    for beat in beats:
        lane = lane_of(beat.tuser)
        kind = kind_of(beat.tuser)
        if kind == KIND_DESCRIPTOR:
            block = {"descriptor": Descriptor.unpack(beat.tdata), "literals": b"", "sequences": []}
            open_blocks[lane] = block
            order.append(block)
        elif kind == KIND_LITERALS:
            open_blocks[lane]["literals"] += beat_bytes(beat.tdata)
        elif kind == KIND_SEQUENCES:
            open_blocks[lane]["sequences"].append(beat.tdata)

    contents = []
    for block in order:
        descriptor = block["descriptor"]
        if descriptor.first:
            output = bytearray()
            repeat = [1, 4, 8]
        literals = block["literals"][:descriptor.literal_count]
        position = 0
        start = len(output)
        for literal_length, match_length, value in sequences_from_beats(block["sequences"], descriptor.sequence_count):
            output += literals[position:position + literal_length]
            position += literal_length
            if value > 3:
                offset = value - 3
                repeat = [offset, repeat[0], repeat[1]]
            else:
                index = value - 1 + (literal_length == 0)
                if index == 3:
                    offset = repeat[0] - 1
                    repeat = [offset, repeat[0], repeat[1]]
                else:
                    offset = repeat[index]
                    repeat = [offset] + [item for position_index, item in enumerate(repeat) if position_index != index]
            if offsets is not None:
                offsets.append(offset)
            for _ in range(match_length):
                output.append(output[-offset])
        output += literals[position:]
        assert len(output) - start == descriptor.size
        if descriptor.last:
            contents.append((descriptor.frame, bytes(output)))
    return contents


@pytest.mark.parametrize("name", NAMES)
def test_vector_files(name):
    folder = CASES / name
    for file_name, width in WIDTHS.items():
        first = (folder / file_name).read_text().split("\n", 1)[0]
        assert len(first) == width and not first.startswith(("//", "#"))
    ingress, egress, patches, counts = load(name)
    contents = contents_from_ingress(ingress)
    assert counts == [len(ingress), len(egress), len(patches), sum(len(content) for _, content in contents)]
    record = json.loads((folder / "blocks.json").read_text())
    assert record["ingress_beats"] == len(ingress) and record["egress_beats"] == len(egress)


def test_names_cover_generator():
    assert NAMES == list(GENERATOR.CASES)


@pytest.mark.parametrize("name", NAMES)
def test_vector_replay_and_decode(name):
    ingress, egress, patches, _ = load(name)
    record = json.loads((CASES / name / "blocks.json").read_text())
    window = record["window"]
    result = assemble(ingress, lanes=record["lanes"], window=window)

    # error flags, for the case and for each block
    expected = GENERATOR.ERRORS.get(name, 0)
    assert result.errors == expected
    faults = [ERROR_DESC if descriptor_fault(block) else 0 for block in record["blocks"]]
    assert [report.errors for report in result.blocks] == faults
    assert bool(expected & ERROR_DESC) == any(faults)

    assert result.egress == egress
    assert result.patches == patches

    # window in every header, offsets within it
    frames = frames_from_egress(egress)
    assert all(frame[5] == window for frame in frames)
    offsets = []
    contents = contents_from_ingress(ingress, offsets)
    assert max(offsets, default=0) <= window_size(window)
    check_frames(frames, patches, contents)


def test_cluster_rules_in_vectors():
    for name in NAMES:
        ingress, _, _, _ = load(name)
        lanes = json.loads((CASES / name / "blocks.json").read_text())["lanes"]
        last_lane = None
        repeats = 0
        descriptors = [beat for beat in ingress if kind_of(beat.tuser) == KIND_DESCRIPTOR]
        assert [lane_of(beat.tuser) for beat in descriptors] == [index % lanes for index in range(len(descriptors))]
        beat_lanes = [lane_of(beat.tuser) for beat in ingress]
        tail = len(beat_lanes)
        while tail > 0 and beat_lanes[tail - 1] == beat_lanes[-1]:
            tail -= 1
        for lane in beat_lanes[:tail + 1]:
            repeats += lane == last_lane
            last_lane = lane
        # only the last block's tail, with no other block left, may repeat a lane
        if name in ("allfinish", "far", "tables", "workload", "incompressible", "small"):
            assert repeats == 0, name


def test_workload_shape():
    record = json.loads((CASES / "workload" / "blocks.json").read_text())
    blocks = record["blocks"]
    literals = sum(block["L"] for block in blocks)
    sequences = sum(block["S"] for block in blocks)
    assert len(blocks) == 96 and all(block["size"] == 4096 for block in blocks)
    assert 0.31 < literals / record["content_bytes"] < 0.37
    assert 14.0 < record["content_bytes"] / sequences < 18.0
    assert all(block["mode"] != "raw" for block in blocks)

    record = json.loads((CASES / "incompressible" / "blocks.json").read_text())
    assert len(record["blocks"]) == 96 and all(block["mode"] == "raw" for block in record["blocks"])


def test_far_shape():
    record = json.loads((CASES / "far" / "blocks.json").read_text())
    ingress, _, _, _ = load("far")
    offsets = []
    contents_from_ingress(ingress, offsets)
    assert record["window"] == 0x40 and window_size(record["window"]) == 2**18
    assert len(record["frames"]) == 1 and record["content_bytes"] > 192 * 1024
    assert max(offsets) >= 2**17 > window_size(DEFAULT_WINDOW)


def test_tables_shape():
    record = json.loads((CASES / "tables" / "blocks.json").read_text())
    lanes = record["lanes"]
    faulty = record["blocks"][:lanes]
    later = record["blocks"][lanes:]

    # one faulty compressed block on each lane, then good blocks only
    assert all(descriptor_fault(block) for block in faulty)
    assert all(block["mode"] == "compressed" and block["T"] == 0 for block in faulty)
    assert [block["lane"] for block in faulty] == list(range(lanes))
    assert not any(descriptor_fault(block) for block in later)

    # compressed blocks come back to every lane
    compressed = [block["lane"] for block in later if block["mode"] == "compressed"]
    assert sorted(compressed) == list(range(lanes))


def blocks_with_beats(name):
    """Descriptor and beats of each block, in descriptor order."""
    ingress, _, _, _ = load(name)
    open_blocks = {}
    order = []
    for beat in ingress:
        lane = lane_of(beat.tuser)
        if kind_of(beat.tuser) == KIND_DESCRIPTOR:
            open_blocks[lane] = (lane, Descriptor.unpack(beat.tdata), [])
            order.append(open_blocks[lane])
        else:
            open_blocks[lane][2].append(beat)
    return order


def test_filler_shape():
    raw = {}
    for lane, descriptor, beats in blocks_with_beats("filler"):
        last = {kind_of(beat.tuser): beat.tdata for beat in beats}
        used = {KIND_TREE: descriptor.tree_length % 64, KIND_LITERALS: descriptor.literal_count % 64,
                KIND_SEQUENCES: 8 * (descriptor.sequence_count % 8)}
        for kind, count in used.items():
            if count and kind in last:
                assert all(beat_bytes(last[kind])[count:]), (lane, descriptor)
        if descriptor.mode == 0:
            raw.setdefault(lane, set()).add((descriptor.literal_count % 32, descriptor.sequence_count > 0))

    # every count mod 32 on every lane, without and with sequences
    assert all(raw[lane] == {(residue, sequences) for residue in range(32) for sequences in (False, True)}
               for lane in range(6))


def test_lengths_shape():
    per_lane = {}
    for lane, descriptor, beats in blocks_with_beats("lengths"):
        assert descriptor.mode == 2
        lengths = lengths_from_beats([beat.tdata for beat in beats if kind_of(beat.tuser) == KIND_LENGTHS])
        assert sum(2.0 ** -length for length in lengths if length) == 1.0
        per_lane.setdefault(lane, []).append([lengths.count(length) for length in range(12)])

    # each lane sees a code with every length from 1 to 11, and codes with a
    # length-1 symbol beside one, two or no length-2 symbols
    for counts in per_lane.values():
        assert any(all(count[length] for length in range(1, 12)) for count in counts)
        assert {count[2] for count in counts if count[1]} >= {0, 1, 2}


def test_tree_size_within_limits():
    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    assert total < 8 * 2**20


def test_vectors_match_generator():
    run = subprocess.run(
        [sys.executable, str(CASES / "gen_cases.py"), "--check"],
        capture_output=True, text=True, check=False,
    )
    assert run.returncode == 0, run.stdout + run.stderr
