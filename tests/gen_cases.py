#!/usr/bin/env python3
# Vector case generator

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frl_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
LINKS = 4
GROUPS = model.PAYLOAD_GROUPS

PLAIN_GAPS = ((model.gap_header(model.KIND_GAP), 3), (model.gap_header(model.KIND_GAP_ALTERNATE), 1))
MIXED_GAPS = PLAIN_GAPS + ((model.video_header(0), 1), (model.video_header(0, end=True), 1))


class TrafficBuilder:
    """Payload groups of one link, packed into superblocks that no packet crosses."""

    def __init__(self, rng, gaps=PLAIN_GAPS):
        self.rng = rng
        self.gap_headers = [header for header, _ in gaps]
        self.gap_weights = [weight for _, weight in gaps]
        self.superblocks = [[]]
        self.line_total = 0
        self.line_busy = 0

    @property
    def remaining(self):
        return GROUPS - len(self.superblocks[-1])

    @property
    def complete(self):
        return len(self.superblocks) - 1

    def push(self, group, busy=True):
        self.superblocks[-1].append(group)
        self.line_total += 1
        self.line_busy += int(busy)
        if len(self.superblocks[-1]) == GROUPS:
            self.superblocks.append([])

    def gap(self):
        self.push(self.rng.choices(self.gap_headers, self.gap_weights)[0], busy=False)

    def data(self):
        self.push(self.rng.getrandbits(64))

    def packet_length(self, maximum):
        if self.rng.random() < 0.15:
            return self.rng.randint(1, 16)
        return self.rng.randint(17, maximum)

    def video(self, groups, maximum, end=True):
        left = groups
        while left:
            if self.remaining < 2:
                self.gap()
                continue
            length = min(self.packet_length(maximum), left, self.remaining - 1)
            left -= length
            self.push(model.video_header(length, end and left == 0))
            for _ in range(length):
                self.data()

    def island(self):
        while self.remaining < 1 + model.ISLAND_GROUPS:
            self.gap()
        self.push(model.ISLAND_HEADER)
        for _ in range(model.ISLAND_GROUPS):
            self.data()

    def gaps_until(self, remaining):
        while self.remaining != remaining:
            self.gap()

    def cut_video(self, end):
        """Video packet whose length runs past the superblock start."""
        length = self.remaining - 1 + self.rng.randint(1, 40)
        self.push(model.video_header(min(length, model.MAXIMUM_VIDEO_LENGTH), end))
        while self.remaining != GROUPS:
            self.data()

    def cut_island(self):
        self.push(model.ISLAND_HEADER)
        while self.remaining != GROUPS:
            self.data()

    def start_line(self):
        self.line_total = 0
        self.line_busy = 0

    def snapshot(self):
        return [list(s) for s in self.superblocks], self.rng.getstate(), self.line_total, self.line_busy

    def restore(self, state):
        superblocks, rng_state, self.line_total, self.line_busy = state
        self.superblocks = [list(s) for s in superblocks]
        self.rng.setstate(rng_state)

    def close(self, count):
        """Pad with gaps to exactly count superblocks."""
        while self.complete < count:
            self.gap()
        if self.complete > count:
            raise ValueError("traffic runs past its superblock count")
        return self.superblocks[:count]


def add_line(builder, active, maximum, fill=None, period=None, blanking=0):
    """One line: video, then a data island and gap groups as blanking."""
    builder.start_line()
    builder.video(active, maximum)
    builder.island()
    if fill is not None:
        target = math.ceil(builder.line_busy / fill)
        while builder.line_total < target:
            builder.gap()
    if period is not None:
        while builder.line_total < period:
            builder.gap()
    for _ in range(blanking):
        builder.gap()


def fill_superblocks(builder, count, **line):
    """Whole lines while they fit in count superblocks, then gaps."""
    while True:
        state = builder.snapshot()
        add_line(builder, **line)
        if builder.complete > count or (builder.complete == count and builder.remaining != GROUPS):
            builder.restore(state)
            return builder.close(count)


def lines_then_close(builder, lines, **line):
    for _ in range(lines):
        add_line(builder, **line)
    count = builder.complete + int(builder.remaining != GROUPS)
    return builder.close(count)


# Error patterns

def codeword_error(codeword, symbol, value):
    """Block position and character mask of one symbol error."""
    byte = model.byte_of_symbol(codeword, symbol)
    return byte // 2, value << 8 if byte % 2 == 0 else value


def block_errors(superblock, block, errors):
    masks = {}
    for position, mask in errors:
        masks[position] = masks.get(position, 0) ^ mask
    return [model.ErrorRecord(superblock, block, position, mask) for position, mask in sorted(masks.items())]


def block_outcome(payload_groups, block, errors):
    characters = model.superblock_blocks(model.encode_superblock(payload_groups))[block]
    for position, mask in errors:
        characters[position] ^= mask
    return model.check_block(characters)


def video_symbols(payload_groups, block, codeword):
    """Symbols of a codeword that lie in video payload characters of the block."""
    roles = model.group_roles(payload_groups)
    symbols = []
    for symbol in range(model.PAYLOAD_SYMBOLS):
        position = model.byte_of_symbol(codeword, symbol) // 2
        if roles[(block * model.BLOCK_PAYLOAD + position) // model.GROUP_CHARACTERS] == "video":
            symbols.append(symbol)
    return symbols


def correctable_errors(rng, superblock, block):
    """One or two symbol errors in every codeword, one of them in the last two slot words."""
    errors = []
    late_codeword = rng.randrange(model.CODEWORDS)
    for codeword in range(model.CODEWORDS):
        count = rng.choice((1, 2))
        symbols = rng.sample(range(model.CODEWORD_SYMBOLS), count)
        if codeword == late_codeword:
            symbols[0] = rng.randrange(248, model.CODEWORD_SYMBOLS)
            if count == 2 and symbols[1] == symbols[0]:
                symbols[1] = (symbols[0] - 100) % model.CODEWORD_SYMBOLS
        errors += [codeword_error(codeword, symbol, rng.randint(1, 255)) for symbol in symbols]
    return block_errors(superblock, block, errors)


def unrepairable_errors(rng, payload_groups, superblock, block, extra=False, forced=None):
    """Three errors in one codeword that the decoding rule cannot repair, in video payload but for a forced one."""
    codeword = 0 if forced else rng.randrange(model.CODEWORDS)
    candidates = video_symbols(payload_groups, block, codeword)
    for _ in range(200):
        picked = rng.sample(candidates, 2 if forced else 3)
        errors = [codeword_error(codeword, symbol, rng.randint(1, 255)) for symbol in picked]
        if forced:
            errors.append(forced)
        if extra:
            other = (codeword + 1 + rng.randrange(3)) % model.CODEWORDS
            errors.append(codeword_error(other, rng.choice(video_symbols(payload_groups, block, other)),
                                         rng.randint(1, 255)))
        if len({position for position, _ in errors}) != len(errors):
            continue
        if block_outcome(payload_groups, block, errors).unrepaired:
            return block_errors(superblock, block, errors)
    raise RuntimeError("no unrepairable pattern found")


def busiest_block(payload_groups):
    """Block of a superblock with the most video payload."""
    roles = model.group_roles(payload_groups)
    counts = []
    for block in range(model.SUPERBLOCK_BLOCKS):
        first = block * model.BLOCK_PAYLOAD // model.GROUP_CHARACTERS
        last = ((block + 1) * model.BLOCK_PAYLOAD - 1) // model.GROUP_CHARACTERS
        counts.append(roles[first:last + 1].count("video"))
    return max(range(model.SUPERBLOCK_BLOCKS), key=lambda b: counts[b])


# Profiles

@dataclass
class LinkCase:
    superblocks: list
    errors: list = field(default_factory=list)


@dataclass
class Profile:
    name: str
    links: dict
    golden: bool = False
    correction: bool = True


def seeded(profile_index, link):
    return random.Random(7919 * profile_index + 104729 * link + 1)


def workload_profile():
    links = {}
    for link in range(LINKS):
        builder = TrafficBuilder(seeded(1, link))
        superblocks = fill_superblocks(builder, 24, active=1440, maximum=501, fill=0.75)
        links[link] = LinkCase(superblocks)
    return Profile("workload", links)


def rates_traffic(profile_index, link, count):
    builder = TrafficBuilder(seeded(profile_index, link), MIXED_GAPS)
    return fill_superblocks(builder, count, active=720, maximum=255, fill=0.6)


def rates_profile():
    return Profile("rates", {link: LinkCase(rates_traffic(2, link, 12)) for link in range(LINKS)})


def slow_profile():
    builder = TrafficBuilder(seeded(3, 0))
    return Profile("slow", {0: LinkCase(lines_then_close(builder, 4, active=1800, maximum=501, period=4851))})


def k120_profile():
    builder = TrafficBuilder(seeded(4, 0))
    return Profile("k120", {0: LinkCase(lines_then_close(builder, 6, active=1440, maximum=501, period=2426))})


def fec_profile():
    links = {}
    for link in range(LINKS):
        superblocks = rates_traffic(5, link, 12)
        rng = seeded(55, link)
        errors = []

        # flag every block of superblocks 2 and 3
        for superblock in (2, 3):
            for block in range(model.SUPERBLOCK_BLOCKS):
                errors += correctable_errors(rng, superblock, block)

        # hit only parity characters of one block
        errors += block_errors(6, link, [codeword_error(j, 251 + j, 0x5A) for j in range(model.CODEWORDS)])

        # add unrepairable blocks in video payload
        for superblock, extra in ((5, True), (8, False)):
            block = busiest_block(superblocks[superblock])
            errors += unrepairable_errors(rng, superblocks[superblock], superblock, block, extra=extra)

        # add single errors in the last superblocks
        for superblock in (10, 11):
            block = rng.randrange(model.SUPERBLOCK_BLOCKS)
            errors += block_errors(superblock, block, [codeword_error(rng.randrange(4), rng.randrange(255), 0x01)])

        links[link] = LinkCase(superblocks, sorted(errors, key=lambda e: (e.superblock, e.block, e.position)))
    return Profile("fec", links)


def repairable_errors(rng, payload_groups, superblock, block):
    """One or two errors in every codeword that the corrector would repair, in video payload where there is any."""
    errors = []
    for codeword in range(model.CODEWORDS):
        candidates = video_symbols(payload_groups, block, codeword) or list(range(251, model.CODEWORD_SYMBOLS))
        symbols = rng.sample(candidates, min(rng.choice((1, 2)), len(candidates)))
        errors += [codeword_error(codeword, symbol, rng.randint(1, 255)) for symbol in symbols]
    if block_outcome(payload_groups, block, errors).unrepaired:
        raise RuntimeError("a correction-off block would not be repaired with correction on")
    return block_errors(superblock, block, errors)


def fecoff_profile():
    """Flagged blocks that the corrector would repair, received with correction off."""
    links = {}
    for link in range(LINKS):
        superblocks = rates_traffic(11, link, 5)
        rng = seeded(111, link)
        errors = []
        for superblock in (1, 2):
            for block in range(model.SUPERBLOCK_BLOCKS):
                errors += repairable_errors(rng, superblocks[superblock], superblock, block)
        errors += block_errors(3, link, [codeword_error(j, 251 + j, 0xA5) for j in range(model.CODEWORDS)])
        links[link] = LinkCase(superblocks, sorted(errors, key=lambda e: (e.superblock, e.block, e.position)))
    return Profile("fecoff", links, correction=False)


def golden_profile():
    links = {}
    for link in range(LINKS):
        builder = TrafficBuilder(seeded(6, link), MIXED_GAPS)

        # fill superblock 0 with short lines
        while builder.complete == 0 and builder.remaining > 260:
            add_line(builder, active=builder.rng.randint(40, 160), maximum=48, fill=0.7)

        # cut a packet at the start of superblock 1
        if link % 2 == 0:
            builder.gaps_until(builder.rng.randint(3, 30))
            builder.cut_video(end=link == 2)
        else:
            builder.gaps_until(builder.rng.randint(2, 8))
            builder.cut_island()

        # fill superblock 1 and close it
        while builder.complete == 1 and builder.remaining > 260:
            add_line(builder, active=builder.rng.randint(40, 160), maximum=48, fill=0.7)
        links[link] = LinkCase(builder.close(2))
    return Profile("golden", links, golden=True)


def overflow_profile():
    builder = TrafficBuilder(seeded(7, 0))
    return Profile("overflow", {0: LinkCase(lines_then_close(builder, 3, active=1800, maximum=501, blanking=16))})


def header_error(payload_groups, end_bit):
    """Block and error on bits [15:8] of a video header inside a line, with video around it."""
    for packet in model.parse_superblock(payload_groups)[1:]:
        if packet.kind != model.KIND_VIDEO or packet.end:
            continue
        character = packet.start * model.GROUP_CHARACTERS
        block, position = divmod(character, model.BLOCK_PAYLOAD)
        if len(video_symbols(payload_groups, block, 0)) >= 20:
            return block, (position, 0x2000 if end_bit else 0x8000)
    return None


def unrep_profile():
    builder = TrafficBuilder(seeded(8, 0))
    superblocks = fill_superblocks(builder, 9, active=720, maximum=255, fill=0.6)
    rng = seeded(88, 0)
    errors = []
    candidates = []
    for superblock in range(1, len(superblocks) - 1):
        ends = any(p.end for p in model.parse_superblock(superblocks[superblock]))
        candidates += [(superblock, ends, header_error(superblocks[superblock], end_bit=ends))]

    # set the end bit of a video header inside a line
    superblock, _, (block, forced) = next(c for c in candidates if c[1] and c[2])
    errors += unrepairable_errors(rng, superblocks[superblock], superblock, block, forced=forced)

    # turn a video header into a gap in a later superblock without a line end
    superblock, _, (block, forced) = next(c for c in candidates if c[0] > superblock and not c[1] and c[2])
    errors += unrepairable_errors(rng, superblocks[superblock], superblock, block, forced=forced)
    return Profile("unrep", {0: LinkCase(superblocks, errors)})


def enable_profile():
    """Unrepairable block 3 in the first three superblocks and in superblock 9, the others clean."""
    builder = TrafficBuilder(seeded(12, 0))
    superblocks = fill_superblocks(builder, 12, active=1440, maximum=501, fill=0.75)
    rng = seeded(122, 0)
    errors = []
    for superblock in (0, 1, 2, 9):
        errors += unrepairable_errors(rng, superblocks[superblock], superblock, 3)
    return Profile("enable", {0: LinkCase(superblocks, errors)})


def blank_profile():
    """A long line with more than 4,096 blanking groups after it, then a short line."""
    builder = TrafficBuilder(seeded(9, 0))
    builder.video(1170, 255)
    builder.start_line()
    builder.island()
    while builder.line_total < 4260:
        builder.gap()
    builder.video(40, 255)
    builder.island()
    count = builder.complete + int(builder.remaining != GROUPS)
    return Profile("blank", {0: LinkCase(builder.close(count))})


def short_profile():
    """Lines of 20 to 80 video groups, each with a data island and 20 to 60 gap groups."""
    links = {}
    for link in range(LINKS):
        builder = TrafficBuilder(seeded(13, link))
        while True:
            state = builder.snapshot()
            add_line(builder, builder.rng.randint(20, 80), 80, blanking=builder.rng.randint(20, 60))
            if builder.complete >= 88:
                builder.restore(state)
                break
        links[link] = LinkCase(builder.close(88))
    return Profile("short", links)


def flood_profile():
    """8,200 lines of one video group, a pause, then five superblocks of back-to-back data islands."""
    builder = TrafficBuilder(seeded(10, 0))
    for _ in range(8200):
        if builder.remaining < 2:
            builder.gap()
        builder.push(model.video_header(1, end=True))
        builder.data()
        builder.gap()
        builder.gap()

    # pause for two superblocks while the output rate changes
    builder.gaps_until(GROUPS)
    pause_end = builder.complete + 2
    while builder.complete < pause_end:
        builder.gap()

    # flood the packet store, then leave it time to empty before the last island
    while builder.complete < pause_end + 5:
        builder.island()
    for _ in range(150):
        builder.gap()
    builder.island()
    count = builder.complete + int(builder.remaining != GROUPS)
    return Profile("flood", {0: LinkCase(builder.close(count))})


PROFILES = {
    "workload": workload_profile,
    "rates": rates_profile,
    "slow": slow_profile,
    "k120": k120_profile,
    "fec": fec_profile,
    "fecoff": fecoff_profile,
    "golden": golden_profile,
    "overflow": overflow_profile,
    "unrep": unrep_profile,
    "enable": enable_profile,
    "blank": blank_profile,
    "flood": flood_profile,
    "short": short_profile,
}


# Files

def write_records(path, title, records, bits):
    digits = (bits + 3) // 4
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// Generated by tests/gen_cases.py: {title}\n")
        for record in records:
            handle.write(f"{record:0{digits}x}\n")
    return path.stat().st_size


def error_record(error):
    return (error.superblock << 36) | (error.block << 32) | (error.position << 16) | error.mask


def block_record(outcome):
    superblock, block, unrepaired = outcome
    return (superblock << 8) | (block << 4) | int(unrepaired)


def write_profile(profile, output):
    size = 0
    counts = [0] * (LINKS * 6)
    for link, case in sorted(profile.links.items()):
        reception = model.receive_link(case.superblocks, case.errors, profile.correction)
        delivery = model.deliver(reception.superblocks)
        repaired = sum(1 for outcome in reception.outcomes if not outcome[2])
        unrepaired = len(reception.outcomes) - repaired
        title = f"profile {profile.name}, link {link}"

        # write the per-link files
        traffic = [group for superblock in case.superblocks for group in superblock]
        size += write_records(output / f"traffic_{profile.name}_l{link}.hex", "payload groups, " + title, traffic, 64)
        size += write_records(output / f"video_{profile.name}_l{link}.hex", "expected video, " + title,
                              [v.record() for v in delivery.video], 68)
        size += write_records(output / f"island_{profile.name}_l{link}.hex", "expected data islands, " + title,
                              [g for packet in delivery.islands for g in packet], 64)
        size += write_records(output / f"errors_{profile.name}_l{link}.hex", "injected errors, " + title,
                              [error_record(e) for e in case.errors], 48)
        size += write_records(output / f"blocks_{profile.name}_l{link}.hex", "flagged blocks, " + title,
                              [block_record(o) for o in reception.outcomes], 20)
        if profile.golden:
            words = model.encode_stream(case.superblocks[:2], 4)
            size += write_records(output / f"golden_l{link}.hex", f"link words, link {link}", words, 72)

        counts[6 * link:6 * link + 6] = [len(case.superblocks), len(delivery.video), len(delivery.islands),
                                         delivery.line_ends, repaired, unrepaired]
        print(f"  link {link}: {len(case.superblocks)} superblocks, {len(delivery.video)} video groups, "
              f"{delivery.line_ends} line ends, {len(delivery.islands)} islands, "
              f"{len(reception.outcomes)} flagged ({repaired} repaired, {unrepaired} unrepaired), "
              f"{delivery.cut_video} cut video, {delivery.cut_islands} cut islands", flush=True)

    size += write_records(output / f"counts_{profile.name}.hex", f"counts per link, profile {profile.name}",
                          counts, 32)
    return size


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of every profile.")
    parser.add_argument("--output", type=Path, default=CASES, help="folder for the files")
    parser.add_argument("profiles", nargs="*", help="profiles to write (all)")
    arguments = parser.parse_args()
    unknown = set(arguments.profiles) - set(PROFILES)
    if unknown:
        parser.error("unknown profile: " + ", ".join(sorted(unknown)))

    arguments.output.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.profiles or PROFILES:
        print(f"profile {name}", flush=True)
        size = write_profile(PROFILES[name](), arguments.output)
        print(f"  {size} bytes", flush=True)
        total += size
    print(f"wrote {total} bytes to {arguments.output}")


if __name__ == "__main__":
    main()
