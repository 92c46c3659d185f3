#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_lane_vectors.py
# Beats and expected block bodies for the lane testbench
# ----------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import (  # noqa: E402
    ERROR_OVERFLOW, KIND_DESCRIPTOR, KIND_LENGTHS, KIND_LITERALS, KIND_SEQUENCES,
    MODE_COMPRESSED, Assembler, Beat, Descriptor, tuser,
)
from model.beats import kind_of  # noqa: E402
from model.cluster import (  # noqa: E402
    BlockPlan, BlockSpec, Cluster, block_beats, entropy_source, schedule,
    uniform_source,
)
from model.tree import tree_description  # noqa: E402

# ----------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------


def raw_blocks(cluster):
    rng = cluster.rng
    source = uniform_source(range(256))
    for count in (0, 1, 5, 31, 32, 33, 64, 65, 100, 1000, 4095, 4096):
        cluster.frame([BlockSpec(literal_count=count, sequence_count=0, mode="raw", source=source)])
    for _ in range(6):
        count = rng.randint(0, 4096)
        cluster.frame([BlockSpec(literal_count=count, sequence_count=0, mode="raw", source=source)])


def coded_blocks(cluster):
    rng = cluster.rng
    text = entropy_source(rng, 4.0, 40)
    skewed = entropy_source(rng, 3.0, 256)

    specs = [BlockSpec(size=2000, source=text, mode="compressed")]
    for count in range(7):
        for mode in ("raw", "compressed", "repeat"):
            specs.append(BlockSpec(literal_count=count, sequence_count=count % 2,
                                   mode=mode, source=text))
    cluster.frame(specs)

    cluster.frame([
        BlockSpec(literal_count=4096, sequence_count=0, mode="compressed", source=skewed),
        BlockSpec(literal_count=0, sequence_count=512, literal_lengths=[0] * 512,
                  match_lengths=[3] * 511 + [4096 - 3 * 511], offsets=["max"] * 512),
        BlockSpec(literal_count=2560, sequence_count=512, literal_lengths=[2560] + [0] * 511,
                  match_lengths=[3] * 512, offsets=["max"] * 512, source=skewed),
        BlockSpec(literal_count=256, sequence_count=127, source=text),
        BlockSpec(literal_count=256, sequence_count=128, source=text),
    ])

    while cluster.block_count < 80:
        source = entropy_source(rng, rng.uniform(1.0, 8.0), rng.choice([2, 8, 40, 128, 256]))
        specs = []
        for _ in range(rng.randint(1, 4)):
            specs.append(BlockSpec(
                size=rng.choice([rng.randint(1, 300), rng.randint(1, 4096), 4096]),
                literal_fraction=rng.uniform(0.05, 1.0),
                mean_sequence=rng.uniform(4.0, 64.0),
                source=source,
                repeat_codes=0.3,
            ))
        cluster.frame(specs)


def workload_blocks(cluster):
    source = entropy_source(cluster.rng, 6.0, 128)
    for _ in range(2):
        cluster.frame([
            BlockSpec(size=4096, literal_fraction=0.34, mean_sequence=16.0, source=source)
            for _ in range(8)
        ])


def overflow_block(cluster):
    """Compressed block whose four streams exceed the literal region."""
    lengths = [0] * 256
    for symbol in range(10):
        lengths[symbol] = symbol + 1
    lengths[10] = 11
    lengths[11] = 11
    tree = tree_description(lengths)
    literals = bytes(cluster.rng.choice([10, 11]) for _ in range(4096))
    descriptor = Descriptor(frame=cluster.frame_count, first=True, last=True,
                            mode=MODE_COMPRESSED, size=4096, literal_count=4096,
                            tree_length=len(tree))
    plan = BlockPlan(cluster.block_count, 0, descriptor, literals, [], literals, lengths, tree)
    plan.beats = block_beats(plan)
    cluster.block_count += 1
    cluster.frame_count += 1
    return plan


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------


def split_blocks(beats):
    blocks = []
    for beat in beats:
        if kind_of(beat.tuser) == KIND_DESCRIPTOR:
            blocks.append([])
        blocks[-1].append(beat)
    return blocks


def with_descriptor(beat, **changes):
    descriptor = Descriptor.unpack(beat.tdata)
    for name, value in changes.items():
        setattr(descriptor, name, value)
    return Beat(descriptor.pack(), beat.tuser, beat.tlast)


def short_cut(rng, block):
    """Beat of a block without sequences on which it may end early, or None.

    Cuts before the last code-length beat or within the sequences are left
    out. The model codes a block without its code lengths as compressed where
    the lane codes it raw, and it cannot code a zero match length.
    """
    first = 2 if len(block) > 1 and kind_of(block[1].tuser) == KIND_LENGTHS else 0
    if any(kind_of(beat.tuser) == KIND_SEQUENCES for beat in block) or len(block) - 1 <= first:
        return None
    return rng.randint(first, len(block) - 2)


def inject_faults(rng, beats):
    """Faults whose outcome does not depend on stale memory contents."""
    blocks = split_blocks(beats)
    output = []
    for index, block in enumerate(blocks):
        fault = rng.choice(["none"] * 4 + ["size", "mode", "extra", "descriptor", "stray"] + ["short"] * 3)
        if fault == "size":
            block[0] = with_descriptor(block[0], size=4097 + rng.randint(0, 3000))
        elif fault == "mode" and len(block) > 1:
            block[0] = with_descriptor(block[0], mode=1)
        elif fault == "extra":
            last = block[-1]
            block[-1] = Beat(last.tdata, last.tuser, False)
            block.append(Beat(rng.getrandbits(512), tuser(0, KIND_LITERALS), True))
        elif fault == "descriptor" and len(block) > 2:
            position = rng.randint(1, len(block) - 1)
            block.insert(position, Beat(block[0].tdata, block[0].tuser, False))
        elif fault == "stray":
            output.append(Beat(rng.getrandbits(512), tuser(0, rng.randint(1, 4)), rng.random() < 0.5))
        elif fault == "short":
            cut = short_cut(rng, block)
            if cut is not None:
                end = block[cut]
                block = block[:cut] + [Beat(end.tdata, end.tuser, True)]
        output += block
    return output


# ----------------------------------------------------------------------
# Expected bodies
# ----------------------------------------------------------------------


def block_bodies(result):
    bodies = []
    for frame in result.frames:
        position = 14
        while position < len(frame) - 4:
            header = int.from_bytes(frame[position:position + 3], "little")
            size = header >> 3
            bodies.append(frame[position + 3:position + 3 + size])
            position += 3 + size
    return bodies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", choices=["raw", "coded", "faults", "workload"], default="raw")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cluster = Cluster(rng, lanes=1)
    if arguments.set == "raw":
        raw_blocks(cluster)
    elif arguments.set == "workload":
        workload_blocks(cluster)
    else:
        coded_blocks(cluster)
        raw_blocks(cluster)

    plans = [plan for _, _, frame_plans in cluster.frames for plan in frame_plans]
    if arguments.set in ("coded", "faults"):
        plans.append(overflow_block(cluster))
    beats = schedule(plans, lanes=1)
    if arguments.set == "faults":
        beats = inject_faults(rng, beats)

    result = Assembler(lanes=1).run(beats)
    bodies = block_bodies(result)
    if len(bodies) != len(result.blocks):
        raise AssertionError("frames do not split into the reported blocks")

    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "beats.hex", "w") as handle:
        for beat in beats:
            handle.write(f"{kind_of(beat.tuser):x} {int(beat.tlast):x} {beat.tdata:0128x}\n")
    with open(directory / "blocks.hex", "w") as handle:
        for report, body in zip(result.blocks, bodies):
            compare = 0 if report.errors & ERROR_OVERFLOW else 1
            handle.write(f"{len(body):04x} {report.errors:x} {compare:x}\n")
    with open(directory / "bytes.hex", "w") as handle:
        for body in bodies:
            for value in body:
                handle.write(f"{value:02x}\n")
    print(f"{len(beats)} beats, {len(bodies)} blocks, {sum(map(len, bodies))} body bytes")


if __name__ == "__main__":
    main()
