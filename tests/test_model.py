# Reference model tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import frl_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


def random_codeword(rng):
    return model.rs_encode([rng.randrange(256) for _ in range(model.PAYLOAD_SYMBOLS)])


def inject(codeword, errors):
    received = list(codeword)
    for symbol, value in errors:
        received[symbol] ^= value
    return received


def random_errors(rng, count):
    return [(symbol, rng.randint(1, 255)) for symbol in rng.sample(range(model.CODEWORD_SYMBOLS), count)]


def bounded_distance_decode(syndromes):
    """Every error pattern of one or two symbols that gives these syndromes, by search."""
    found = []
    for p in range(model.CODEWORD_SYMBOLS):
        x = model.alpha_power(p)
        y = syndromes[0]
        if y and all(syndromes[i] == model.gf_multiply(y, model.alpha_power(p * i)) for i in range(4)):
            found.append([(model.error_symbol(x), y)])
    for p1 in range(model.CODEWORD_SYMBOLS):
        x1 = model.alpha_power(p1)
        for p2 in range(p1 + 1, model.CODEWORD_SYMBOLS):
            x2 = model.alpha_power(p2)
            y1 = model.gf_divide(syndromes[1] ^ model.gf_multiply(syndromes[0], x2), x1 ^ x2)
            y2 = syndromes[0] ^ y1
            if not (y1 and y2):
                continue
            s2 = model.gf_multiply(y1, model.gf_multiply(x1, x1)) ^ model.gf_multiply(y2, model.gf_multiply(x2, x2))
            if s2 != syndromes[2]:
                continue
            s3 = (model.gf_multiply(y1, model.alpha_power(3 * p1))
                  ^ model.gf_multiply(y2, model.alpha_power(3 * p2)))
            if s3 == syndromes[3]:
                found.append(sorted([(model.error_symbol(x1), y1), (model.error_symbol(x2), y2)]))
    return found


# Galois field and code

def test_field_arithmetic():
    rng = random.Random(1)
    assert len(set(model.EXPONENTS[:255])) == 255
    for _ in range(2000):
        a, b = rng.randint(1, 255), rng.randint(1, 255)
        assert model.gf_divide(model.gf_multiply(a, b), b) == a
        assert model.gf_multiply(a, b) == model.gf_multiply(b, a)


def test_generator_polynomial():
    assert model.GENERATOR == [0x01, 0x0F, 0x36, 0x78, 0x40]


def test_encode_gives_zero_syndromes():
    rng = random.Random(2)
    for _ in range(20):
        assert model.rs_syndromes(random_codeword(rng)) == [0, 0, 0, 0]
    for _ in range(3):
        block = model.encode_block([rng.getrandbits(16) for _ in range(model.BLOCK_PAYLOAD)])
        assert model.block_syndromes(block) == [[0, 0, 0, 0]] * 4


def test_syndromes_see_a_single_error():
    codeword = random_codeword(random.Random(3))
    for symbol in (0, 100, 250, 254):
        assert any(model.rs_syndromes(inject(codeword, [(symbol, 1)])))


@pytest.mark.parametrize("count", [1, 2])
def test_random_errors_are_repaired(count):
    rng = random.Random(10 + count)
    for _ in range(200):
        codeword = random_codeword(rng)
        errors = random_errors(rng, count)
        result = model.decode_codeword(model.rs_syndromes(inject(codeword, errors)))
        assert result.status == "corrected"
        assert sorted(result.corrections) == sorted(errors)
        assert inject(inject(codeword, errors), result.corrections) == codeword


def test_three_errors_follow_the_rule():
    rng = random.Random(4)
    outcomes = {"unrepairable": 0, "corrected": 0}
    for trial in range(24):
        received = inject(random_codeword(rng), random_errors(rng, 3))
        syndromes = model.rs_syndromes(received)
        result = model.decode_codeword(syndromes)
        patterns = bounded_distance_decode(syndromes)
        outcomes[result.status] += 1
        print(f"trial {trial}: {result.status}", flush=True)
        if result.status == "corrected":
            assert patterns == [sorted(result.corrections)]
            assert model.rs_syndromes(inject(received, result.corrections)) == [0, 0, 0, 0]
        else:
            assert patterns == []
    assert outcomes["unrepairable"] > 0


def test_rule_corner_cases():
    # D = 0 with S0 = 0 cannot be one error
    assert model.decode_codeword([0, 0, 0, 7]).status == "unrepairable"

    # D = 0 with S3 off the single-error sequence
    assert model.decode_codeword([1, 2, 4, 9]).status == "unrepairable"

    # D = 0 with S1 = 0 has no locator
    assert model.decode_codeword([5, 0, 0, 0]).status == "unrepairable"

    # a double root and a root at zero are not two roots
    double_root = [1, 2, 3, model.gf_multiply(2, 3)]
    zero_root = [1, 2, 3, model.gf_divide(model.gf_multiply(3, 3), 2)]
    for syndromes in (double_root, zero_root):
        assert model.decode_codeword(syndromes).status == "unrepairable"
        assert bounded_distance_decode(syndromes) == []

    # a single error at symbol 254 lies at a^0
    assert model.decode_codeword([5, 5, 5, 5]).corrections == [(254, 5)]

    # two errors whose sum cancels S0
    codeword = random_codeword(random.Random(5))
    result = model.decode_codeword(model.rs_syndromes(inject(codeword, [(3, 0x44), (200, 0x44)])))
    assert sorted(result.corrections) == [(3, 0x44), (200, 0x44)]


def test_miscorrection_is_found():
    rng = random.Random(6)
    for _ in range(400):
        codeword = random_codeword(rng)
        received = inject(codeword, random_errors(rng, 3))
        result = model.decode_codeword(model.rs_syndromes(received))
        if result.status == "corrected":
            assert inject(received, result.corrections) != codeword
            return
    pytest.fail("no three-error pattern was taken for a correctable one")


# Blocks

def test_block_mapping():
    characters = [0] * model.BLOCK_CHARACTERS
    characters[7] = 0xA1B2
    data = model.block_bytes(characters)
    assert data[14] == 0xA1 and data[15] == 0xB2
    assert model.block_codewords(characters)[2][3] == 0xA1
    assert model.block_codewords(characters)[3][3] == 0xB2
    assert model.slot_location(14) == (0, 15)
    assert model.slot_location(1019) == (63, 10)


def test_block_with_eight_errors_is_repaired():
    rng = random.Random(7)
    block = model.encode_block([rng.getrandbits(16) for _ in range(model.BLOCK_PAYLOAD)])
    received = list(block)
    errors = []
    for j in range(4):
        for symbol, value in random_errors(rng, 2):
            position, mask = gen_cases.codeword_error(j, symbol, value)
            received[position] ^= mask
            errors.append((model.byte_of_symbol(j, symbol), value))
    outcome = model.check_block(received)
    assert outcome.flagged and not outcome.unrepaired
    assert outcome.characters == block
    assert outcome.corrections == sorted(errors)


def test_unrepairable_block_is_released_as_received():
    rng = random.Random(8)
    block = model.encode_block([rng.getrandbits(16) for _ in range(model.BLOCK_PAYLOAD)])
    for _ in range(50):
        received = list(block)
        for symbol, value in random_errors(rng, 3):
            position, mask = gen_cases.codeword_error(1, symbol, value)
            received[position] ^= mask
        received[10] ^= 0x0100
        outcome = model.check_block(received)
        if outcome.unrepaired:
            assert outcome.characters == received
            assert outcome.corrections == []
            return
    pytest.fail("no unrepairable pattern")


def test_correction_off_releases_flagged_blocks():
    block = model.encode_block(list(range(model.BLOCK_PAYLOAD)))
    received = list(block)
    received[0] ^= 1
    outcome = model.check_block(received, correction_on=False)
    assert outcome.flagged and outcome.unrepaired and outcome.characters == received
    assert not model.check_block(block, correction_on=False).flagged


# Scrambler and link words

def test_scrambler_round_trip():
    rng = random.Random(9)
    characters = [rng.getrandbits(16) for _ in range(2040)]
    for lanes in (3, 4):
        scrambled = model.scramble_superblock(characters, lanes)
        assert scrambled != characters
        assert model.scramble_superblock(scrambled, lanes) == characters
    forward, backward = model.Scrambler(2), model.Scrambler(2)
    assert [backward.apply(forward.apply(c)) for c in characters] == characters


def test_scrambler_keys():
    # these keys agree with the scramble step of the RTL package
    assert model.lane_keys(0, 3) == (0xFFFF, 0xC128, 0x7C8A)
    assert model.lane_keys(3, 3) == (0x3FFF, 0xB04A, 0x5F22)


def test_scrambler_period():
    state = start = model.lane_seed(0)
    for step in range(1, 70000):
        feedback = (state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)
        state = ((state << 1) & 0xFFFF) | (feedback & 1)
        if state == start:
            break
    assert step == 65535


@pytest.mark.parametrize("lanes", [3, 4])
def test_frame_round_trip(lanes):
    rng = random.Random(20 + lanes)
    superblocks = [[rng.getrandbits(64) for _ in range(model.PAYLOAD_GROUPS)] for _ in range(2)]
    words = model.encode_stream(superblocks, lanes)
    length = 1 + model.SUPERBLOCK_CHARACTERS // lanes
    assert len(words) == 2 * length
    assert words[0] == words[length] == model.start_word(lanes)
    if lanes == 3:
        assert all(word >> 54 == 0 for word in words)
    assert model.decode_stream(words, lanes) == superblocks


def test_frame_decode_catches_errors():
    rng = random.Random(30)
    superblocks = [[rng.getrandbits(64) for _ in range(model.PAYLOAD_GROUPS)]]
    words = model.encode_stream(superblocks, 4, [model.ErrorRecord(0, 2, 509, 0x0100)])
    with pytest.raises(ValueError, match="parity"):
        model.decode_stream(words, 4)
    words = model.encode_stream(superblocks, 4)
    words[5] ^= 1 << 16
    with pytest.raises(ValueError, match="coding error"):
        model.decode_stream(words, 4)


def test_rate_generator():
    assert sum(model.word_valid_pattern(10, 9)) == 5
    assert sum(model.word_valid_pattern(3, 18)) == 3


# Packets and the FEC path

def test_delivery_rules():
    video = [0x1111 * (i + 1) << 16 for i in range(7)]
    island = [0x2222 * (i + 1) << 16 for i in range(8)]
    gaps = [model.gap_header()] * model.PAYLOAD_GROUPS

    # video, gaps of every kind and an island, then video cut at the superblock end
    first = ([model.video_header(2), video[0], video[1], model.gap_header(3), model.video_header(0, end=True),
              model.video_header(1, end=True), video[2], model.ISLAND_HEADER] + island)
    first += gaps[:model.PAYLOAD_GROUPS - len(first) - 3] + [model.video_header(5, end=True), video[3], video[4]]

    # an island cut at the superblock end
    second = gaps[:model.PAYLOAD_GROUPS - 4] + [model.ISLAND_HEADER] + island[:3]

    # a video packet and an island that end exactly at the superblock end
    third = gaps[:model.PAYLOAD_GROUPS - 3] + [model.video_header(2, True)] + video[5:7]
    fourth = gaps[:model.PAYLOAD_GROUPS - 9] + [model.ISLAND_HEADER] + island

    delivery = model.deliver([first, second, third, fourth])
    assert [(v.data, v.line_end, v.first) for v in delivery.video] == [
        (video[0], False, True), (video[1], False, False), (video[2], True, False),
        (video[3], False, False), (video[4], False, False), (video[5], False, True), (video[6], True, False)]
    assert delivery.islands == [island, island]
    assert delivery.line_ends == 2 and delivery.cut_video == 1 and delivery.cut_islands == 1


def test_release_marks_groups_across_blocks():
    characters = list(range(model.SUPERBLOCK_CHARACTERS))
    for block in range(4):
        unrepaired = [b == block for b in range(4)]
        released = model.release_groups(characters, unrepaired)
        assert len(released) == 511 and released[0] == (model.START_GROUP, True, False)
        marked = [g for g, (_, _, u) in enumerate(released) if u]
        first = 1 + block * model.BLOCK_CHARACTERS // 4
        last = 1 + ((block + 1) * model.BLOCK_CHARACTERS - 1) // 4
        assert marked == list(range(first, last + 1)), block


def test_release_and_separation():
    case = gen_cases.fec_profile().links[0]
    reception = model.receive_link(case.superblocks[:6], [e for e in case.errors if e.superblock < 6])
    assert model.separate(reception.released) == reception.superblocks
    starts = [i for i, (_, start, _) in enumerate(reception.released) if start]
    assert starts == [511 * s for s in range(6)]
    for superblock, block, unrepaired in reception.outcomes:
        if unrepaired:
            first = 511 * superblock + 1 + (block * model.BLOCK_CHARACTERS) // 4
            last = 511 * superblock + 1 + ((block + 1) * model.BLOCK_CHARACTERS - 1) // 4
            assert all(reception.released[g][2] for g in range(first, last + 1))


def test_fec_profile_keeps_parsing():
    profile = gen_cases.fec_profile()
    for link, case in profile.links.items():
        reception = model.receive_link(case.superblocks, case.errors)
        for sent, received in zip(case.superblocks, reception.superblocks):
            assert model.group_roles(sent) == model.group_roles(received)
        flagged = {(s, b) for s, b, _ in reception.outcomes}
        assert all((s, b) in flagged for s in (2, 3) for b in range(4))
        unrepaired = [(s, b) for s, b, u in reception.outcomes if u]
        assert len(unrepaired) == 2 and all(s in (5, 8) for s, _ in unrepaired)
        assert any(e.position >= 496 for e in case.errors if e.superblock in (2, 3))
        print(f"link {link}: {len(reception.outcomes)} flagged, {unrepaired} unrepaired", flush=True)


def test_fecoff_profile_needs_correction_off():
    profile = gen_cases.fecoff_profile()
    assert not profile.correction
    for case in profile.links.values():
        corrected = model.receive_link(case.superblocks, case.errors)
        received = model.receive_link(case.superblocks, case.errors, correction_on=False)
        assert [(s, b) for s, b, _ in corrected.outcomes] == [(s, b) for s, b, _ in received.outcomes]
        assert not any(u for _, _, u in corrected.outcomes)
        assert all(u for _, _, u in received.outcomes)
        assert all((s, b) in {(s, b) for s, b, _ in received.outcomes} for s in (1, 2) for b in range(4))
        assert corrected.superblocks == case.superblocks
        assert received.superblocks != case.superblocks
        for sent, arrived in zip(case.superblocks, received.superblocks):
            assert model.group_roles(sent) == model.group_roles(arrived)


def test_unrep_profile_damage_ends():
    case = gen_cases.unrep_profile().links[0]
    reception = model.receive_link(case.superblocks, case.errors)
    damaged = {e.superblock for e in case.errors}
    for s, (sent, received) in enumerate(zip(case.superblocks, reception.superblocks)):
        changed = model.parse_superblock(sent) != model.parse_superblock(received)
        assert changed == (s in damaged), s
    assert [u for _, _, u in reception.outcomes] == [True, True]


# Legal pairs and ring frames

def test_legal_pair_table():
    assert model.legal_pair_mask() == model.LEGAL_PAIR_MASK == 0xECC8EEFF
    assert not model.pair_is_legal(2, 3, 6)
    assert int(model.output_groups_per_cycle(3, 6) * 3704) == 910


def test_legal_pair_rules_at_their_limits():
    # four lanes at 3 Gbps drain exactly a quarter of the input
    assert model.output_groups_per_cycle(4, 3) / model.INPUT_GROUPS_PER_CYCLE == model.Fraction(1, 4)
    assert model.line_buffer_fits(1280, 4, 3)
    assert not model.line_buffer_fits(1281, 4, 3)

    # 4K at 3 x 3 Gbps leaves near 1,170 groups
    assert not model.line_buffer_fits(1440, 3, 3)

    # 3 x 6 Gbps carries 1,820 groups in a 4K60 line period
    assert not model.output_keeps_up(1799, 7407, 3, 6)
    assert model.output_keeps_up(1798, 7407, 3, 6)


def test_chan_mode_legality():
    assert model.chan_mode_is_legal(0x00)
    assert model.chan_mode_is_legal((2 << 4) | (1 << 3) | (2 << 1) | 1)
    assert not model.chan_mode_is_legal((2 << 4) | (1 << 3) | (1 << 1) | 1)
    assert not model.chan_mode_is_legal(4 << 4)


def test_ring_frames():
    chain = model.ring_chain()
    assert model.command_frame(model.OP_WRITE, 3, 0x02, 0x11223344) == [0x43, 0x02, 0x44, 0x33, 0x22, 0x11]

    # read the identity of a channel node
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_READ, 2, 0x1F)))
    assert (response.status, response.value) == (model.STATUS_DONE, 0x46524C01)

    # refuse an illegal pair and keep the register
    illegal = (2 << 4) | (1 << 1) | 1
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_WRITE, 4, 0x00, illegal)))
    assert (response.status, response.value) == (model.STATUS_ILLEGAL, 0)

    # refuse a core write while the core is in reset
    chain[0].core_in_reset = True
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_WRITE, 0, 0x01, 0)))
    assert (response.status, response.value) == (model.STATUS_CORE_RESET, 1)

    # clear an event by writing a one
    chain[1].raise_events(0b10101)
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_WRITE, 1, 0x11, 0b100)))
    assert (response.status, response.value) == (model.STATUS_DONE, 0b10001)

    # pass other frames and drop a short one
    assert model.ring_transfer(chain, [0x05, 1, 2]) == [0x05, 1, 2]
    assert model.ring_transfer(chain, [0x42, 0x00, 0, 0]) is None
    assert model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_READ, 1, 0x05))).status == 3


def test_ring_reset():
    chain = model.ring_chain()
    node = chain[2]
    node.command(model.OP_WRITE, 0x02, 0x40)
    node.core_raises_events(0b01000)

    # a read whose node would act at the reset's first edge is cancelled
    assert model.command_edge(1, 2) == 11
    assert model.reset_cancels(1, 2, 11)
    assert not model.reset_cancels(1, 2, 12)
    assert not model.reset_cancels(5, 2, 4)
    node.ring_reset()
    assert node.values[0x02] == 256

    # the first frame taken after the release reads the core's events
    assert not model.ring_takes(2, 1)
    assert model.ring_takes(3, 1)
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_READ, 2, 0x11)))
    assert (response.status, response.value) == (model.STATUS_DONE, 0b01000)

    # a reset after a status read loses the events it moved
    node.core_raises_events(0b00001)
    model.ring_transfer(chain, model.command_frame(model.OP_READ, 2, 0x10))
    node.ring_reset()
    response = model.parse_response(model.ring_transfer(chain, model.command_frame(model.OP_READ, 2, 0x11)))
    assert response.value == 0


# Generated cases

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--output", str(tmp_path)], check=True)
    generated = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in CASES.iterdir())
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_golden_words_decode_to_traffic():
    for link in range(4):
        words = [int(line, 16) for line in (CASES / f"golden_l{link}.hex").read_text().split("\n")[1:] if line]
        groups = [int(line, 16) for line in (CASES / f"traffic_golden_l{link}.hex").read_text().split("\n")[1:]
                  if line]
        superblocks = model.decode_stream(words, 4)
        assert [g for s in superblocks for g in s] == groups[:2 * model.PAYLOAD_GROUPS]
