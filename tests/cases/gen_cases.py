#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Writes the assembler's test vectors
# ----------------------------------------------------------------------

import argparse
import copy
import json
import math
import random
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent))

from model import MODE_RAW, assemble  # noqa: E402
from model.assembler import DEFAULT_WINDOW, ERROR_DESC  # noqa: E402
from model.beats import KIND_LITERALS, KIND_SEQUENCES, KIND_TREE, MODE_COMPRESSED, Beat, kind_of  # noqa: E402
from model.cluster import (  # noqa: E402
    MODE_NAMES, BlockSpec, Cluster, LiteralSource, block_beats, check_tree, entropy_source,
    limited_lengths, schedule, uniform_source,
)
from model.block import block_body, literal_section  # noqa: E402
from model.reference import check_frames  # noqa: E402
from model.tree import tree_description  # noqa: E402

SEED = 8878
LANES = 6

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def align_to_lane_zero(cluster, source):
    """Short one-block frames until the next block lands on lane 0."""
    while cluster.block_count % cluster.lanes:
        cluster.frame([BlockSpec(size=64, source=source)])


def case_edges(cluster):
    rng = cluster.rng
    text = entropy_source(rng, 4.0, 40)

    # 31-byte frame: six raw literals and no sequences
    cluster.frame([BlockSpec(literal_count=6, sequence_count=0, mode="raw", source=text)])

    # one-block frames back to back, the second with the largest frame number
    cluster.frame([BlockSpec(size=1500, source=text)])
    cluster.frame([BlockSpec(size=200, source=text)], frame_number=0xFFFF)
    cluster.frame([BlockSpec(literal_count=1, sequence_count=0, mode="raw", source=text)])

    # L from 0 to 6 in each literal mode, after a block that sets a table
    specs = [BlockSpec(size=2000, source=text, mode="compressed")]
    for count in range(7):
        for mode in ("raw", "compressed", "repeat"):
            specs.append(BlockSpec(literal_count=count, sequence_count=1 if count % 2 else 0,
                                   mode=mode, source=text))
    cluster.frame(specs)

    # largest blocks: 4,096 literals, 512 sequences at the largest offsets
    random_bytes = uniform_source(range(256))
    skewed = entropy_source(rng, 3.0, 256)
    cluster.frame([
        BlockSpec(literal_count=4096, sequence_count=0, mode="raw", source=random_bytes),
        BlockSpec(literal_count=4096, sequence_count=0, mode="compressed", source=skewed),
        BlockSpec(literal_count=0, sequence_count=512, literal_lengths=[0] * 512,
                  match_lengths=[3] * 511 + [4096 - 3 * 511], offsets=["max"] * 512),
        BlockSpec(literal_count=2560, sequence_count=512, literal_lengths=[2560] + [0] * 511,
                  match_lengths=[3] * 512, offsets=["max"] * 512, source=skewed),
        BlockSpec(literal_count=0, sequence_count=1, literal_lengths=[0],
                  match_lengths=[4096], offsets=["max"]),
        BlockSpec(literal_count=4093, sequence_count=1, literal_lengths=[4093],
                  match_lengths=[3], offsets=["max"], source=skewed),
        BlockSpec(literal_count=256, sequence_count=127, source=text),
        BlockSpec(literal_count=256, sequence_count=128, source=text),
    ])

    # blocks 0 to LANES-1 each bring a table, the next on lane 0 repeats the last one's
    align_to_lane_zero(cluster, text)
    specs = []
    for lane in range(cluster.lanes):
        alphabet = rng.sample(range(256), 6 + 3 * lane)
        specs.append(BlockSpec(size=1024, source=uniform_source(alphabet), mode="compressed",
                               literal_fraction=0.8))
    specs.append(BlockSpec(literal_count=700, sequence_count=20, mode="repeat"))
    cluster.frame(specs)

    # tree descriptions in both forms
    cluster.frame([
        BlockSpec(size=3000, source=entropy_source(rng, 5.0, 100, pool=range(128)), mode="compressed"),
        BlockSpec(size=3000, source=entropy_source(rng, 5.0, 256), mode="compressed"),
        BlockSpec(size=3000, source=entropy_source(rng, 7.5, 256)),
    ])

    # literal lengths that set every extra bit of codes 16 to 30, each shape on every lane
    align_to_lane_zero(cluster, text)
    shapes = [
        [2047, 1023, 511, 255, 127],
        [4093],
        [2050, 63, 47, 39, 31, 27, 23, 21, 19, 17],
    ]
    specs = []
    for lengths in shapes:
        for _ in range(cluster.lanes):
            specs.append(BlockSpec(literal_count=sum(lengths), sequence_count=len(lengths),
                                   literal_lengths=lengths, match_lengths=[3] * len(lengths),
                                   source=skewed))
    cluster.frame(specs)


def case_random(cluster):
    rng = cluster.rng
    while cluster.block_count < 40:
        count = rng.randint(1, 8)
        specs = []
        for _ in range(count):
            source = entropy_source(rng, rng.uniform(1.0, 8.0), rng.choice([2, 8, 40, 100, 128, 200, 256]))
            specs.append(BlockSpec(
                size=rng.choice([rng.randint(1, 300), rng.randint(1, 4096), 4096]),
                literal_fraction=rng.uniform(0.05, 1.0),
                mean_sequence=rng.uniform(4.0, 64.0),
                source=source,
                repeat_codes=0.3,
            ))
        cluster.frame(specs)


def case_allfinish(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 5.0, 90, pool=range(100))
    shape = dict(
        literal_count=1200, sequence_count=200,
        literal_lengths=[6] * 200, match_lengths=[14] * 200, source=source,
    )
    for _ in range(2):
        cluster.frame([BlockSpec(mode="compressed", **shape) for _ in range(cluster.lanes)])


def case_burst(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 6.0, 128)
    cluster.frame([BlockSpec(size=4096, source=source, burst=True)])
    cluster.frame([BlockSpec(size=4096, source=source) for _ in range(8)])
    cluster.frame([BlockSpec(size=4096, source=source, burst=index == 3) for index in range(8)])


def case_lone(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 5.0, 256)

    # one block a frame, sent whole, so that each lane codes it alone
    for _ in range(cluster.lanes):
        cluster.frame([BlockSpec(literal_count=1, sequence_count=512, literal_lengths=[1] + [0] * 511,
                                 match_lengths=[8] * 511 + [7], source=source, burst=True)])
    for _ in range(cluster.lanes):
        cluster.frame([BlockSpec(literal_count=4096, sequence_count=0, mode="compressed",
                                 source=source, burst=True)])


def case_block_time(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 5.0, 256)

    # One block a frame, sent whole: an empty block, then raw and compressed
    # shapes. Literal lengths are random cuts with the first at least one,
    # and match lengths take the rest of the 4,096 bytes at three or more.
    shapes = [
        ("raw", 0, 0),
        ("raw", 1, 512), ("raw", 2560, 512), ("raw", 2048, 512), ("raw", 2560, 0),
        ("raw", 2560, 80), ("raw", 3712, 128), ("raw", 4093, 1),
        ("compressed", 4096, 0), ("compressed", 2048, 512), ("compressed", 2560, 512),
        ("compressed", 1024, 512),
    ]
    for mode, literal_count, sequence_count in shapes:
        literal_lengths = []
        match_lengths = []
        if sequence_count:
            cuts = sorted(rng.randint(0, literal_count - 1) for _ in range(sequence_count - 1))
            literal_lengths = [high - low for low, high in zip([0] + cuts, cuts + [literal_count - 1])]
            literal_lengths[0] += 1
            spare = 4096 - literal_count - 3 * sequence_count
            cuts = sorted(rng.randint(0, spare) for _ in range(sequence_count - 1))
            match_lengths = [3 + high - low for low, high in zip([0] + cuts, cuts + [spare])]
        cluster.frame([BlockSpec(literal_count=literal_count, sequence_count=sequence_count,
                                 literal_lengths=literal_lengths, match_lengths=match_lengths,
                                 mode=mode, source=source, burst=True)])


def case_far(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 6.0, 128)

    # 192 KB of content, so that late offsets need 17 extra bits
    specs = [BlockSpec(size=4096, source=source) for _ in range(48)]
    specs.append(BlockSpec(literal_count=64, sequence_count=64, literal_lengths=[1] * 64,
                           match_lengths=[3] * 64, offsets=["max"] * 64, source=source))
    cluster.frame(specs)


def case_tables(cluster):
    rng = cluster.rng
    first = entropy_source(rng, 4.0, 40)
    second = entropy_source(rng, 5.0, 100)

    # Faulty compressed descriptors, T of 0, with their code lengths. The
    # lanes code them raw and must build no table from those lengths.
    plans, _ = cluster.frame([BlockSpec(literal_count=64, sequence_count=0, mode="raw", source=first)
                              for _ in range(cluster.lanes)])
    for plan in plans:
        histogram = [0] * 256
        for symbol in plan.literals:
            histogram[symbol] += 1
        plan.descriptor.mode = MODE_COMPRESSED
        plan.descriptor.tree_length = 0
        plan.lengths = limited_lengths(histogram)
        plan.beats = block_beats(plan)

    # Raw blocks in the other banks, then compressed blocks back in the
    # faulty blocks' banks while their builds would still run
    cluster.frame([BlockSpec(literal_count=20, sequence_count=0, mode="raw", source=first)
                   for _ in range(cluster.lanes)])
    cluster.frame([BlockSpec(size=600, source=second, mode="compressed") for _ in range(cluster.lanes)])


def case_small(cluster):
    rng = cluster.rng
    source = entropy_source(rng, 4.0, 30)
    cluster.frame([BlockSpec(size=100, source=source)])
    cluster.frame([BlockSpec(size=300, source=source), BlockSpec(size=200, source=source)])
    cluster.frame([BlockSpec(literal_count=6, sequence_count=0, mode="raw", source=source)])


def body_size(plan):
    return len(block_body(plan.mode, plan.literals, plan.sequences, plan.lengths, plan.tree).body)


def planned_frame(cluster, spec_of, first, accept, wanted):
    """A one-block frame of the first size from first up whose plan accept takes."""
    for size in range(first, first + 400):
        trial = copy.deepcopy(cluster)
        plans, _ = trial.frame([spec_of(size)])
        if accept(plans[0]):
            plans, _ = cluster.frame([spec_of(size)])
            assert accept(plans[0])
            return
    raise ValueError(f"no size from {first} gives {wanted}")


def sized_frame(cluster, spec_of, first, residues):
    planned_frame(cluster, spec_of, first, lambda plan: body_size(plan) % 32 in residues,
                  f"a body that ends at {sorted(residues)} mod 32")


def three_chunk_end(plan):
    """Compressed literals without sequences whose last row, behind the jump
    table and ahead of the zero sequence section header, reaches a third chunk."""
    section, _ = literal_section(plan.mode, plan.literals, plan.lengths, plan.tree)
    tree = len(plan.tree)
    streams = len(section) - 4 - tree - 6
    end = (4 + tree) % 32 + 6 + streams + 1
    return (plan.mode == MODE_COMPRESSED and not plan.sequences and len(plan.literals) >= 6
            and 0 < streams <= 32 and end > 64 and end % 32 != 0)


def case_drain(cluster):
    rng = cluster.rng
    text = entropy_source(rng, 5.0, 100)
    random_bytes = uniform_source(range(256))
    residues = [{31}, {0}, {1}, {30}, {2}, {0}, {31}, {1}]

    # one round of one-block frames for each literal form, a frame for each lane,
    # with bodies just under, at and just over multiples of 32
    for lane in range(cluster.lanes):
        sized_frame(cluster, lambda count: BlockSpec(literal_count=count, sequence_count=0, mode="raw",
                                                     source=random_bytes),
                    60 + 97 * lane, residues[lane])
    for lane in range(cluster.lanes):
        sized_frame(cluster, lambda size: BlockSpec(size=size, literal_fraction=0.5, mode="raw",
                                                    source=random_bytes),
                    300 + 131 * lane, residues[lane])
    for lane in range(cluster.lanes):
        sized_frame(cluster, lambda size: BlockSpec(size=size, mode="compressed", source=text),
                    500 + 149 * lane, residues[lane])

    # compressed literals without sequences, each body ending in three chunks from one row
    for _ in range(cluster.lanes):
        planned_frame(cluster, lambda count: BlockSpec(literal_count=count, sequence_count=0, mode="compressed",
                                                       source=text),
                      6, three_chunk_end, "a last row that reaches a third chunk")


def with_filler(plan, rng):
    """Nonzero bytes beyond the block's counts in its last tree, literal and
    sequence beats, where the interface leaves the content open."""
    descriptor = plan.descriptor
    used = {
        KIND_TREE: descriptor.tree_length % 64,
        KIND_LITERALS: descriptor.literal_count % 64,
        KIND_SEQUENCES: 8 * (descriptor.sequence_count % 8),
    }
    last = {}
    for index, beat in enumerate(plan.beats):
        last[kind_of(beat.tuser)] = index
    for kind, index in last.items():
        if not used.get(kind):
            continue
        data = bytearray(plan.beats[index].tdata.to_bytes(64, "little"))
        for position in range(used[kind], 64):
            data[position] = rng.randrange(1, 256)
        beat = plan.beats[index]
        plan.beats[index] = Beat(int.from_bytes(data, "little"), beat.tuser, beat.tlast)


def cuts(rng, literal_count, sequence_count):
    """Literal lengths of the sequences, the first at least one."""
    points = sorted(rng.randint(1, literal_count) for _ in range(sequence_count))
    return [high - low for low, high in zip([0] + points, points)]


def case_filler(cluster):
    rng = cluster.rng
    random_bytes = uniform_source(range(256))

    # Raw literals of every count mod 32 on every lane, without and with
    # sequences, so that a body byte lands right behind every row end
    for residue in range(32):
        for with_sequences in (False, True):
            specs = []
            for _ in range(cluster.lanes):
                count = 32 * rng.randint(0 if residue else 1, 3) + residue
                sequences = rng.randint(1, 6) if with_sequences else 0
                specs.append(BlockSpec(literal_count=count, sequence_count=sequences,
                                       literal_lengths=cuts(rng, count, sequences),
                                       match_lengths=[rng.randint(3, 40) for _ in range(sequences)],
                                       mode="raw", source=random_bytes))
            plans, _ = cluster.frame(specs)
            for plan in plans:
                with_filler(plan, rng)

    # Compressed literals with trees of many lengths
    for alphabet in (2, 5, 17, 40, 90, 128):
        source = entropy_source(rng, 0.6 * math.log2(alphabet) + 0.5, alphabet)
        specs = [BlockSpec(size=rng.randint(300, 1500), literal_fraction=0.7, source=source, mode="compressed")
                 for _ in range(cluster.lanes)]
        plans, _ = cluster.frame(specs)
        for plan in plans:
            with_filler(plan, rng)


def complete_code(rng, symbols, longest=11, with_one=False):
    """Code lengths of a complete prefix code, grown by splitting random leaves."""
    leaves = [1, 1]
    while len(leaves) < symbols:
        choices = [index for index, length in enumerate(leaves)
                   if length < longest and not (with_one and index == 0)]
        index = rng.choice(choices)
        leaves[index] += 1
        leaves.append(leaves[index])
    return leaves


def give_codes(plans, lengths_of):
    """Each compressed block's own code, in place of the histogram's."""
    for plan, lengths in zip(plans, lengths_of):
        plan.lengths = lengths
        plan.tree = tree_description(lengths)
        plan.descriptor.tree_length = len(plan.tree)
        plan.beats = block_beats(plan)


def case_lengths(cluster):
    rng = cluster.rng

    # Fixed codes, then random ones with and without a length-1 symbol
    codes = [
        list(range(1, 11)) + [11, 11],
        [1, 2, 2],
        [1, 2, 3, 3],
        [2, 2, 2, 3, 3],
        [1, 3, 3, 3, 3],
    ]
    for symbols in (12, 20, 33, 60, 100):
        codes.append(complete_code(rng, symbols, with_one=True))
        codes.append(complete_code(rng, symbols))
    for code in codes:
        lengths_of = []
        specs = []
        for _ in range(cluster.lanes):
            symbols = rng.sample(range(256), len(code))
            order = rng.sample(code, len(code))
            lengths = [0] * 256
            for symbol, length in zip(symbols, order):
                lengths[symbol] = length
            lengths_of.append(lengths)
            source = LiteralSource(symbols, [2.0 ** -length for length in order])
            count = rng.randint(600, 1600)
            sequences = rng.randint(0, 40)
            specs.append(BlockSpec(literal_count=count, sequence_count=sequences,
                                   literal_lengths=cuts(rng, count, sequences),
                                   match_lengths=[rng.randint(3, 30) for _ in range(sequences)],
                                   mode="compressed", source=source))
        plans, _ = cluster.frame(specs)
        give_codes(plans, lengths_of)


def workload(cluster, source):
    for _ in range(6):
        cluster.frame([
            BlockSpec(size=4096, literal_fraction=0.34, mean_sequence=16.0, source=source)
            for _ in range(16)
        ])


def case_workload(cluster):
    workload(cluster, entropy_source(cluster.rng, 6.0, 128))


def case_incompressible(cluster):
    workload(cluster, uniform_source(range(256)))


CASES = {
    "edges": case_edges,
    "random": case_random,
    "allfinish": case_allfinish,
    "burst": case_burst,
    "lone": case_lone,
    "block_time": case_block_time,
    "far": case_far,
    "tables": case_tables,
    "small": case_small,
    "workload": case_workload,
    "incompressible": case_incompressible,
    "drain": case_drain,
    "filler": case_filler,
    "lengths": case_lengths,
}

# Window_Descriptor of the cases that need more than the reset window,
# and the error flags that a case raises on purpose
WINDOWS = {"far": 0x40}
ERRORS = {"tables": ERROR_DESC}

# ----------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------


def window_bytes(descriptor):
    base = 1 << (10 + (descriptor >> 3))
    return base + (base >> 3) * (descriptor & 7)


def build(name, lanes=LANES):
    rng = random.Random(SEED ^ zlib.crc32(name.encode()))
    window = WINDOWS.get(name, DEFAULT_WINDOW)
    cluster = Cluster(rng, lanes=lanes, window_size=window_bytes(window))
    CASES[name](cluster)
    plans = [plan for _, _, frame_plans in cluster.frames for plan in frame_plans]
    for plan in plans:
        if not plan.descriptor.has_error():
            check_tree(plan)
    beats = schedule(plans, lanes)
    result = assemble(beats, lanes=lanes, window=window)
    if result.errors != ERRORS.get(name, 0):
        raise AssertionError(f"{name}: model raised error flags {result.errors:#x}")
    contents = [(number, content) for number, content, _ in cluster.frames]
    check_frames(result.frames, result.patches, contents)
    return cluster, plans, beats, result


def literal_section_size(plan):
    mode = MODE_RAW if plan.descriptor.has_error() else plan.mode
    return len(literal_section(mode, plan.literals, plan.lengths, plan.tree)[0])


def facts(name, cluster, plans, beats, result):
    blocks = []
    for plan, report in zip(plans, result.blocks):
        descriptor = plan.descriptor
        blocks.append({
            "block": plan.index,
            "lane": plan.lane,
            "frame": descriptor.frame,
            "first": descriptor.first,
            "last": descriptor.last,
            "mode": MODE_NAMES[descriptor.mode],
            "L": descriptor.literal_count,
            "S": descriptor.sequence_count,
            "T": descriptor.tree_length,
            "size": descriptor.size,
            "literal_section": literal_section_size(plan),
            "body": report.body_size,
            "rule_1": descriptor.mode == MODE_RAW or literal_section_size(plan) < 3 + descriptor.literal_count,
            "beats": len(plan.beats),
            "burst": plan.burst,
        })
    frames = [
        {"frame": patch.frame, "size": patch.size, "bytes": len(frame)}
        for patch, frame in zip(result.patches, result.frames)
    ]
    return {
        "case": name,
        "lanes": cluster.lanes,
        "window": WINDOWS.get(name, DEFAULT_WINDOW),
        "ingress_beats": len(beats),
        "egress_beats": len(result.egress),
        "content_bytes": sum(len(content) for _, content, _ in cluster.frames),
        "frames": frames,
        "blocks": blocks,
    }


def hex_files(beats, result, content_bytes):
    ingress = [f"{(int(tlast) << 520) | (tuser << 512) | tdata:0131x}\n" for tdata, tuser, tlast in beats]
    egress = [f"{(int(tlast) << 576) | (tkeep << 512) | tdata:0145x}\n" for tdata, tkeep, tlast in result.egress]
    patch = [f"{(frame << 64) | size:020x}\n" for frame, size in result.patches]
    counts = [f"{value:08x}\n" for value in (len(beats), len(result.egress), len(result.patches), content_bytes)]
    return {
        "ingress.hex": "".join(ingress),
        "egress.hex": "".join(egress),
        "patch.hex": "".join(patch),
        "counts.hex": "".join(counts),
    }


def main():
    parser = argparse.ArgumentParser(description="Write or check the assembler test vectors")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    parser.add_argument("--lanes", type=int, choices=range(6, 9), default=LANES,
                        help="lane count of the design that runs the cases")
    arguments = parser.parse_args()
    if arguments.lanes != LANES and arguments.out == HERE:
        parser.error("cases for another lane count go to a folder of their own (--out)")

    status = 0
    for name in arguments.cases:
        cluster, plans, beats, result = build(name, arguments.lanes)
        record = facts(name, cluster, plans, beats, result)
        files = hex_files(beats, result, record["content_bytes"])
        files["blocks.json"] = json.dumps(record, indent=1) + "\n"
        folder = arguments.out / name
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.exists() or path.read_text() != text:
                    print(f"{name}/{file_name}: differs from the generator")
                    status = 1
            continue
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        modes = {}
        for plan in plans:
            modes[MODE_NAMES[plan.mode]] = modes.get(MODE_NAMES[plan.mode], 0) + 1
        print(f"{name:15s} frames {len(result.frames):3d}  blocks {len(plans):3d}  "
              f"ingress {len(beats):5d}  egress {len(result.egress):5d}  "
              f"content {record['content_bytes']:7d}  modes {modes}")
    return status


if __name__ == "__main__":
    sys.exit(main())
