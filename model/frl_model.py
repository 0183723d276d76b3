# FRL repeater reference model

import math
from dataclasses import dataclass, field
from fractions import Fraction
from functools import lru_cache


# Galois field GF(2^8)

FIELD_POLYNOMIAL = 0x11D


def field_tables():
    exponents = [0] * 510
    logarithms = [0] * 256
    element = 1
    for power in range(255):
        exponents[power] = element
        exponents[power + 255] = element
        logarithms[element] = power
        element <<= 1
        if element & 0x100:
            element ^= FIELD_POLYNOMIAL
    return exponents, logarithms


EXPONENTS, LOGARITHMS = field_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENTS[LOGARITHMS[a] + LOGARITHMS[b]]


def gf_divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXPONENTS[LOGARITHMS[a] - LOGARITHMS[b] + 255]


def alpha_power(power):
    return EXPONENTS[power % 255]


def multiplication_table(constant):
    return [gf_multiply(constant, x) for x in range(256)]


# Reed-Solomon RS(255,251)

CODEWORD_SYMBOLS = 255
PAYLOAD_SYMBOLS = 251
PARITY_SYMBOLS = 4


def generator_polynomial():
    coefficients = [1]
    for root in range(PARITY_SYMBOLS):
        factor = alpha_power(root)
        product = coefficients + [0]
        for i in range(1, len(product)):
            product[i] ^= gf_multiply(coefficients[i - 1], factor)
        coefficients = product
    return coefficients


GENERATOR = generator_polynomial()
GENERATOR_TABLES = [multiplication_table(c) for c in GENERATOR[1:]]
SYNDROME_TABLES = [multiplication_table(alpha_power(i)) for i in range(PARITY_SYMBOLS)]


def rs_parity(payload):
    """Return the 4 parity symbols of 251 payload symbols, highest coefficient first."""
    remainder = [0, 0, 0, 0]
    for symbol in payload:
        feedback = symbol ^ remainder[0]
        remainder = [
            remainder[1] ^ GENERATOR_TABLES[0][feedback],
            remainder[2] ^ GENERATOR_TABLES[1][feedback],
            remainder[3] ^ GENERATOR_TABLES[2][feedback],
            GENERATOR_TABLES[3][feedback],
        ]
    return remainder


def rs_encode(payload):
    if len(payload) != PAYLOAD_SYMBOLS:
        raise ValueError("a codeword carries 251 payload symbols")
    return list(payload) + rs_parity(payload)


def rs_syndromes(codeword):
    syndromes = []
    for table in SYNDROME_TABLES:
        accumulator = 0
        for symbol in codeword:
            accumulator = table[accumulator] ^ symbol
        syndromes.append(accumulator)
    return syndromes


@dataclass
class CodewordDecode:
    status: str
    corrections: list = field(default_factory=list)

    @property
    def repairable(self):
        return self.status != "unrepairable"


def error_symbol(locator):
    """Symbol index m of the error at locator a^p, which is m = 254 - p."""
    return CODEWORD_SYMBOLS - 1 - LOGARITHMS[locator]


def decode_codeword(syndromes):
    s0, s1, s2, s3 = syndromes

    # check for no error
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return CodewordDecode("clean")

    # try one error
    d = gf_multiply(s1, s1) ^ gf_multiply(s0, s2)
    if d == 0:
        if s0 == 0 or s1 == 0:
            return CodewordDecode("unrepairable")
        locator = gf_divide(s1, s0)
        if s2 != gf_multiply(s1, locator) or s3 != gf_multiply(s2, locator):
            return CodewordDecode("unrepairable")
        return CodewordDecode("corrected", [(error_symbol(locator), s0)])

    # solve the error locator for two errors
    sigma1 = gf_divide(gf_multiply(s1, s2) ^ gf_multiply(s0, s3), d)
    sigma2 = gf_divide(gf_multiply(s1, s3) ^ gf_multiply(s2, s2), d)

    # search the roots among a^0 to a^254
    roots = []
    for p in range(CODEWORD_SYMBOLS):
        z = alpha_power(p)
        if gf_multiply(z, z) ^ gf_multiply(sigma1, z) ^ sigma2 == 0:
            roots.append(z)
    if len(roots) != 2:
        return CodewordDecode("unrepairable")

    # compute the two error values
    x1, x2 = roots
    y1 = gf_divide(s1 ^ gf_multiply(s0, x2), x1 ^ x2)
    y2 = s0 ^ y1
    return CodewordDecode("corrected", [(error_symbol(x1), y1), (error_symbol(x2), y2)])


# Character blocks

BLOCK_CHARACTERS = 510
BLOCK_PAYLOAD = 502
BLOCK_BYTES = 2 * BLOCK_CHARACTERS
CODEWORDS = 4


def block_bytes(characters):
    data = []
    for character in characters:
        data.append(character >> 8)
        data.append(character & 0xFF)
    return data


def block_characters(data):
    return [(data[2 * p] << 8) | data[2 * p + 1] for p in range(len(data) // 2)]


def block_codewords(characters):
    data = block_bytes(characters)
    return [data[j::CODEWORDS] for j in range(CODEWORDS)]


def byte_of_symbol(codeword, symbol):
    return CODEWORDS * symbol + codeword


def slot_location(byte):
    """Slot word and byte lane of block byte b in the FEC buffer."""
    return byte // 16, (byte % 16) ^ 1


def encode_block(payload_characters):
    if len(payload_characters) != BLOCK_PAYLOAD:
        raise ValueError("a block carries 502 payload characters")
    data = block_bytes(payload_characters) + [0] * (BLOCK_BYTES - 2 * BLOCK_PAYLOAD)
    for j in range(CODEWORDS):
        parity = rs_parity(data[j:CODEWORDS * PAYLOAD_SYMBOLS:CODEWORDS])
        for k, symbol in enumerate(parity):
            data[byte_of_symbol(j, PAYLOAD_SYMBOLS + k)] = symbol
    return block_characters(data)


def block_syndromes(characters):
    return [rs_syndromes(codeword) for codeword in block_codewords(characters)]


@dataclass
class BlockOutcome:
    flagged: bool
    unrepaired: bool
    characters: list
    corrections: list


def check_block(received, correction_on=True):
    """Front end and corrector on one received block: flag, decode, repair or release as received."""
    syndromes = block_syndromes(received)
    flagged = any(any(s) for s in syndromes)
    if not flagged:
        return BlockOutcome(False, False, list(received), [])
    if not correction_on:
        return BlockOutcome(True, True, list(received), [])

    # decode every codeword
    corrections = []
    for j, codeword_syndromes in enumerate(syndromes):
        result = decode_codeword(codeword_syndromes)
        if not result.repairable:
            return BlockOutcome(True, True, list(received), [])
        corrections += [(byte_of_symbol(j, symbol), value) for symbol, value in result.corrections]

    # apply the corrections
    data = block_bytes(received)
    for byte, value in corrections:
        data[byte] ^= value
    return BlockOutcome(True, False, block_characters(data), sorted(corrections))


# Groups and superblocks

START_CHARACTER = 0xB5A3
SUPERBLOCK_BLOCKS = 4
SUPERBLOCK_CHARACTERS = SUPERBLOCK_BLOCKS * BLOCK_CHARACTERS
PAYLOAD_GROUPS = 502
GROUP_CHARACTERS = 4
START_GROUP = START_CHARACTER * 0x0001000100010001


def group_characters(group):
    return [(group >> (16 * i)) & 0xFFFF for i in range(GROUP_CHARACTERS)]


def characters_group(characters):
    group = 0
    for i, character in enumerate(characters):
        group |= character << (16 * i)
    return group


def groups_to_characters(groups):
    characters = []
    for group in groups:
        characters += group_characters(group)
    return characters


def characters_to_groups(characters):
    return [characters_group(characters[i:i + GROUP_CHARACTERS])
            for i in range(0, len(characters), GROUP_CHARACTERS)]


def superblock_blocks(characters):
    return [characters[b * BLOCK_CHARACTERS:(b + 1) * BLOCK_CHARACTERS] for b in range(SUPERBLOCK_BLOCKS)]


def encode_superblock(payload_groups):
    """Data characters of one superblock, parity included, before scrambling."""
    if len(payload_groups) != PAYLOAD_GROUPS:
        raise ValueError("a superblock carries 502 payload groups")
    payload = groups_to_characters(payload_groups)
    characters = []
    for b in range(SUPERBLOCK_BLOCKS):
        characters += encode_block(payload[b * BLOCK_PAYLOAD:(b + 1) * BLOCK_PAYLOAD])
    return characters


def superblock_payload(characters):
    """Payload groups of the data characters of one superblock, parity dropped."""
    payload = []
    for block in superblock_blocks(characters):
        payload += block[:BLOCK_PAYLOAD]
    return characters_to_groups(payload)


# Scrambler

def lane_seed(lane):
    return 0xFFFF - lane


class Scrambler:
    def __init__(self, lane):
        self.lane = lane
        self.state = lane_seed(lane)

    def apply(self, character):
        state = self.state
        result = 0
        for i in range(16):
            key = (state >> 15) & 1
            result |= (((character >> i) & 1) ^ key) << i
            feedback = key ^ ((state >> 4) & 1) ^ ((state >> 3) & 1) ^ ((state >> 2) & 1)
            state = ((state << 1) & 0xFFFF) | feedback
        self.state = state
        return result


@lru_cache(maxsize=None)
def lane_keys(lane, count):
    """Key of each of the first characters of a lane after a start character."""
    scrambler = Scrambler(lane)
    return tuple(scrambler.apply(0) for _ in range(count))


# Lane symbols and link words

CONTROL_DATA = 0b01
CONTROL_START = 0b10
SYMBOL_BITS = 18


def lane_symbol(control, character):
    return (control << 16) | character


def start_word(lanes):
    word = 0
    for k in range(lanes):
        word |= lane_symbol(CONTROL_START, START_CHARACTER) << (SYMBOL_BITS * k)
    return word


def scramble_superblock(characters, lanes):
    """Scramble (or descramble) the data characters of a superblock on 3 or 4 lanes."""
    keys = [lane_keys(k, -(-len(characters) // lanes)) for k in range(lanes)]
    return [character ^ keys[c % lanes][c // lanes] for c, character in enumerate(characters)]


def encode_link_words(characters, lanes):
    """One superblock as link words, start word first."""
    if lanes not in (3, 4) or len(characters) != SUPERBLOCK_CHARACTERS:
        raise ValueError("a superblock has 2,040 characters on 3 or 4 lanes")
    scrambled = scramble_superblock(characters, lanes)
    words = [start_word(lanes)]
    for w in range(SUPERBLOCK_CHARACTERS // lanes):
        word = 0
        for k in range(lanes):
            word |= lane_symbol(CONTROL_DATA, scrambled[w * lanes + k]) << (SYMBOL_BITS * k)
        words.append(word)
    return words


def decode_link_words(words, lanes):
    """Data characters of one superblock from its link words, descrambled."""
    if words[0] != start_word(lanes):
        raise ValueError("a superblock must open with a start word")
    data_words = words[1:]
    if len(data_words) * lanes != SUPERBLOCK_CHARACTERS:
        raise ValueError("wrong number of data words")
    scrambled = []
    for word in data_words:
        if word >> (SYMBOL_BITS * lanes):
            raise ValueError("unused lanes must be zero")
        for k in range(lanes):
            symbol = (word >> (SYMBOL_BITS * k)) & 0x3FFFF
            if symbol >> 16 != CONTROL_DATA:
                raise ValueError("coding error in a data position")
            scrambled.append(symbol & 0xFFFF)
    return scramble_superblock(scrambled, lanes)


@dataclass(frozen=True)
class ErrorRecord:
    superblock: int
    block: int
    position: int
    mask: int


def error_masks(errors):
    masks = {}
    for error in errors:
        key = (error.superblock, error.block, error.position)
        masks[key] = masks.get(key, 0) ^ error.mask
    return masks


def encode_stream(superblocks, lanes, errors=()):
    """Link words of a list of superblocks of payload groups, with error masks applied before scrambling."""
    masks = error_masks(errors)
    words = []
    for s, payload_groups in enumerate(superblocks):
        characters = encode_superblock(payload_groups)
        for (superblock, block, position), mask in masks.items():
            if superblock == s:
                characters[block * BLOCK_CHARACTERS + position] ^= mask
        words += encode_link_words(characters, lanes)
    return words


def decode_stream(words, lanes):
    """Payload groups of each superblock of a run of link words, parity checked."""
    length = 1 + SUPERBLOCK_CHARACTERS // lanes
    superblocks = []
    for start in range(0, len(words), length):
        characters = decode_link_words(words[start:start + length], lanes)
        for block in superblock_blocks(characters):
            if any(any(s) for s in block_syndromes(block)):
                raise ValueError("parity check failed")
        superblocks.append(superblock_payload(characters))
    return superblocks


def word_valid_pattern(rate, cycles):
    """Cycles in which the output rate generator sends a word."""
    accumulator = 0
    pattern = []
    for _ in range(cycles):
        accumulator += rate
        sent = accumulator >= SYMBOL_BITS
        if sent:
            accumulator -= SYMBOL_BITS
        pattern.append(sent)
    return pattern


# FEC path

@dataclass
class LinkReception:
    superblocks: list
    outcomes: list
    released: list


def release_groups(characters, unrepaired_blocks):
    """Groups released for one superblock: start group, then the data characters in input grouping."""
    released = [(START_GROUP, True, False)]
    for g in range(SUPERBLOCK_CHARACTERS // GROUP_CHARACTERS):
        first = g * GROUP_CHARACTERS
        blocks = {(first + i) // BLOCK_CHARACTERS for i in range(GROUP_CHARACTERS)}
        unrepaired = any(unrepaired_blocks[b] for b in blocks)
        released.append((characters_group(characters[first:first + GROUP_CHARACTERS]), False, unrepaired))
    return released


def receive_link(superblocks, errors=(), correction_on=True):
    """Front end, corrector and release of one link, in the character domain."""
    masks = error_masks(errors)

    delivered = []
    outcomes = []
    released = []
    for s, payload_groups in enumerate(superblocks):
        sent = encode_superblock(payload_groups)
        characters = []
        unrepaired_blocks = []
        for b, block in enumerate(superblock_blocks(sent)):
            received = list(block)
            for position in range(BLOCK_CHARACTERS):
                received[position] ^= masks.get((s, b, position), 0)
            outcome = check_block(received, correction_on)
            if outcome.flagged:
                outcomes.append((s, b, outcome.unrepaired))
            unrepaired_blocks.append(outcome.unrepaired)
            characters += outcome.characters
        delivered.append(superblock_payload(characters))
        released += release_groups(characters, unrepaired_blocks)
    return LinkReception(delivered, outcomes, released)


def separate(released):
    """Payload groups of each superblock in a released group stream, as sep joins them."""
    superblocks = []
    payload = None
    position = 0
    for data, start, _unrepaired in released:
        if start:
            payload = []
            superblocks.append(payload)
            position = 0
            continue
        if payload is None:
            continue
        for character in group_characters(data):
            if position % BLOCK_CHARACTERS < BLOCK_PAYLOAD:
                payload.append(character)
            position += 1
    return [characters_to_groups(p) for p in superblocks]


# Packets

KIND_GAP = 0
KIND_VIDEO = 1
KIND_ISLAND = 2
KIND_GAP_ALTERNATE = 3
ISLAND_GROUPS = 8
MAXIMUM_VIDEO_LENGTH = 501
ISLAND_HEADER = KIND_ISLAND << 14


def video_header(length, end=False):
    if not 0 <= length <= 0x1FF:
        raise ValueError("video length is 9 bits")
    return (KIND_VIDEO << 14) | (int(end) << 13) | length


def gap_header(kind=KIND_GAP):
    if kind not in (KIND_GAP, KIND_GAP_ALTERNATE):
        raise ValueError("a gap is of kind 00 or 11")
    return kind << 14


def header_fields(group):
    header = group & 0xFFFF
    return header >> 14, (header >> 13) & 1, header & 0x1FF


@dataclass
class Packet:
    kind: int
    start: int
    groups: int
    end: bool = False
    cut: bool = False


def parse_superblock(payload_groups):
    """Packets of one superblock, as a receiver that restarts at the start word parses them."""
    packets = []
    index = 0
    count = len(payload_groups)
    while index < count:
        kind, end, length = header_fields(payload_groups[index])
        available = count - index - 1
        if kind == KIND_VIDEO and length > 0:
            taken = min(length, available)
            packets.append(Packet(KIND_VIDEO, index, taken, bool(end), length > available))
            index += 1 + taken
        elif kind == KIND_ISLAND:
            taken = min(ISLAND_GROUPS, available)
            packets.append(Packet(KIND_ISLAND, index, taken, False, ISLAND_GROUPS > available))
            index += 1 + taken
        else:
            packets.append(Packet(KIND_GAP, index, 0))
            index += 1
    return packets


def group_roles(payload_groups):
    """Role of each payload group: header, video, island or gap."""
    roles = []
    for packet in parse_superblock(payload_groups):
        if packet.kind == KIND_GAP:
            roles.append("gap")
        else:
            roles.append("header")
            roles += ["video" if packet.kind == KIND_VIDEO else "island"] * packet.groups
    return roles


@dataclass
class VideoGroup:
    data: int
    line_end: bool
    first: bool

    def record(self):
        return (int(self.first) << 65) | (int(self.line_end) << 64) | self.data


@dataclass
class Delivery:
    video: list = field(default_factory=list)
    islands: list = field(default_factory=list)
    line_ends: int = 0
    gaps: int = 0
    cut_video: int = 0
    cut_islands: int = 0


def deliver(superblocks):
    """Video groups with line ends and whole islands that a channel must deliver from a link's payload."""
    delivery = Delivery()
    for payload_groups in superblocks:
        first = True
        for packet in parse_superblock(payload_groups):
            body = payload_groups[packet.start + 1:packet.start + 1 + packet.groups]
            if packet.kind == KIND_GAP:
                delivery.gaps += 1
            elif packet.kind == KIND_ISLAND:
                if packet.cut:
                    delivery.cut_islands += 1
                else:
                    delivery.islands.append(body)
            else:
                line_end = packet.end and not packet.cut
                for i, data in enumerate(body):
                    last = i == len(body) - 1
                    delivery.video.append(VideoGroup(data, line_end and last, first))
                    first = False
                delivery.line_ends += int(line_end)
                delivery.cut_video += int(packet.cut)
    return delivery


# Video formats and legal pairs

RATES = (3, 6, 8, 10)
LANE_COUNTS = (3, 4)
FORMATS = {
    0: (720, 14815),
    1: (1440, 7407),
    2: (1440, 3704),
    3: (1800, 7407),
}
LINE_BUFFER_LIMIT = 960
INPUT_GROUPS_PER_CYCLE = Fraction(PAYLOAD_GROUPS * 2, 1533)
LEGAL_PAIR_MASK = 0xECC8EEFF


def output_groups_per_cycle(lanes, rate):
    return Fraction(PAYLOAD_GROUPS * lanes * rate, SYMBOL_BITS * (lanes + SUPERBLOCK_CHARACTERS))


def line_buffer_fits(active, lanes, rate):
    """The video left in the line buffer when a line has arrived stays within the limit."""
    drain = output_groups_per_cycle(lanes, rate)
    return active - drain * active / INPUT_GROUPS_PER_CYCLE <= LINE_BUFFER_LIMIT


def output_keeps_up(active, period, lanes, rate):
    """A line with one data island and its video headers leaves within one line period."""
    per_period = output_groups_per_cycle(lanes, rate) * period
    headers = math.ceil(Fraction(active, 255)) + math.ceil(per_period / PAYLOAD_GROUPS) + 1
    return active + 9 + headers <= per_period


def pair_is_legal(format_code, lanes, rate):
    active, period = FORMATS[format_code]
    return line_buffer_fits(active, lanes, rate) and output_keeps_up(active, period, lanes, rate)


def legal_pair_mask():
    mask = 0
    for format_code in FORMATS:
        for four_lanes, lanes in enumerate(LANE_COUNTS):
            for rate_code, rate in enumerate(RATES):
                if pair_is_legal(format_code, lanes, rate):
                    mask |= 1 << ((format_code << 3) | (four_lanes << 2) | rate_code)
    return mask


def chan_mode_is_legal(value):
    rate_code = (value >> 1) & 3
    four_lanes = (value >> 3) & 1
    format_code = (value >> 4) & 7
    if format_code > 3:
        return False
    return bool((LEGAL_PAIR_MASK >> ((format_code << 3) | (four_lanes << 2) | rate_code)) & 1)


# Configuration ring

OP_PASS = 0b00
OP_WRITE = 0b01
OP_READ = 0b10
OP_RESPONSE = 0b11
FRAME_BYTES = 6

STATUS_DONE = 0
STATUS_CORE_RESET = 1
STATUS_ILLEGAL = 2
STATUS_NO_REGISTER = 3
EVENTS_ADDRESS = 0x11

# Ring timing in rising edges of ring_clk
RESET_RELEASE_EDGES = 3
COMMAND_EDGES = 8


def command_edge(first_byte_edge, hop):
    """Edge at which the node of a hop acts on a command, with the ring idle."""
    return first_byte_edge + COMMAND_EDGES + hop


def reset_cancels(first_byte_edge, hop, reset_edge):
    """Whether a ring reset whose first edge is reset_edge cancels the command."""
    return first_byte_edge <= reset_edge <= command_edge(first_byte_edge, hop)


def ring_takes(first_byte_edge, release_edge):
    """Whether a frame is taken after a ring reset, release_edge being the first edge after ring_rst_n rose."""
    return first_byte_edge >= release_edge + RESET_RELEASE_EDGES - 1


def command_frame(op, hop, address, data=0):
    if op not in (OP_WRITE, OP_READ):
        raise ValueError("a command is a write or a read")
    if op == OP_READ:
        data = 0
    return [(op << 6) | (hop & 7), address & 0xFF] + list(data.to_bytes(4, "little"))


def response_frame(status, address, value):
    return [(OP_RESPONSE << 6) | (status << 3), address & 0xFF] + list(value.to_bytes(4, "little"))


@dataclass
class Response:
    status: int
    address: int
    value: int


def parse_response(frame):
    if len(frame) != FRAME_BYTES or frame[0] >> 6 != OP_RESPONSE:
        raise ValueError("not a response frame")
    return Response((frame[0] >> 3) & 7, frame[1], int.from_bytes(bytes(frame[2:]), "little"))


@dataclass
class RegisterDefinition:
    kind: str
    reset: int
    mask: int


TOP_REGISTERS = {
    0x00: RegisterDefinition("core", 0x0000, 0x7777),
    0x01: RegisterDefinition("core", 0x1, 0x1),
    0x02: RegisterDefinition("core", 0x0, 0x1),
    0x10: RegisterDefinition("status", 0x0, 0xF),
    0x11: RegisterDefinition("events", 0x0, 0xFFFF),
    0x12: RegisterDefinition("status", 0x0, 0xF3),
    0x14: RegisterDefinition("status", 0x0, 0xFFFFFFFF),
    0x15: RegisterDefinition("status", 0x0, 0xFFFFFFFF),
    0x16: RegisterDefinition("status", 0x0, 0xFFFFFFFF),
    0x17: RegisterDefinition("status", 0x0, 0xFFFFFFFF),
    0x1F: RegisterDefinition("identity", 0x46524C00, 0xFFFFFFFF),
}

CHANNEL_REGISTERS = {
    0x00: RegisterDefinition("core", 0x00, 0x7F),
    0x01: RegisterDefinition("core", (768 << 16) | 16, 0x03FF03FF),
    0x02: RegisterDefinition("core", 256, 0x3FF),
    0x03: RegisterDefinition("core", 0x0, 0x1),
    0x10: RegisterDefinition("status", 0x0, 0x107FF),
    0x11: RegisterDefinition("events", 0x0, 0x1F),
    0x12: RegisterDefinition("status", 0x0, 0xF3),
    0x13: RegisterDefinition("status", 0x0, 0xFFFF),
    0x14: RegisterDefinition("status", 0x0, 0xFFFFFFFF),
    0x1F: RegisterDefinition("identity", 0x46524C01, 0xFFFFFFFF),
}


class RingNode:
    """One ring node: hop routing, its register set and its answers."""

    def __init__(self, registers, channel=False):
        self.definitions = registers
        self.channel = channel
        self.values = {address: d.reset for address, d in registers.items()}
        self.core_in_reset = False
        self.status_values = {}
        self.core_events = 0

    def pass_frame(self, frame):
        """Frame sent on by this node, or the response that replaces it, or None."""
        op = frame[0] >> 6
        if op in (OP_PASS, OP_RESPONSE):
            return list(frame)
        hop = frame[0] & 7
        if hop != 0:
            return [(frame[0] & 0xF8) | (hop - 1)] + list(frame[1:])
        if len(frame) != FRAME_BYTES:
            return None
        return self.command(op, frame[1], int.from_bytes(bytes(frame[2:]), "little"))

    def command(self, op, address, data):
        definition = self.definitions.get(address)
        if definition is None:
            return response_frame(STATUS_NO_REGISTER, address, 0)

        # read a register, moving the core's events with a snapshot
        if op == OP_READ:
            if definition.kind in ("status", "events") and not self.core_in_reset:
                self.raise_events(self.core_events)
                self.core_events = 0
            if definition.kind == "status":
                if self.core_in_reset:
                    return response_frame(STATUS_CORE_RESET, address, 0)
                value = self.status_values.get(address, 0) & definition.mask
                return response_frame(STATUS_DONE, address, value)
            return response_frame(STATUS_DONE, address, self.values[address])

        # write a register
        if definition.kind == "core":
            if self.core_in_reset:
                return response_frame(STATUS_CORE_RESET, address, self.values[address])
            if self.channel and address == 0x00 and not chan_mode_is_legal(data):
                return response_frame(STATUS_ILLEGAL, address, self.values[address])
            self.values[address] = data & definition.mask
            return response_frame(STATUS_DONE, address, self.values[address])
        if definition.kind == "events":
            self.values[address] &= ~data & definition.mask
            return response_frame(STATUS_DONE, address, self.values[address])
        raise NotImplementedError("a write to a status or identity register has no defined answer")

    def raise_events(self, bits):
        self.values[EVENTS_ADDRESS] |= bits & self.definitions[EVENTS_ADDRESS].mask

    def core_raises_events(self, bits):
        """Events that the core holds until a snapshot moves them to the node."""
        self.core_events |= bits & self.definitions[EVENTS_ADDRESS].mask

    def ring_reset(self):
        """The ring side returns to its reset values, and the core keeps what it holds."""
        self.values = {address: d.reset for address, d in self.definitions.items()}


def ring_chain():
    return [RingNode(TOP_REGISTERS)] + [RingNode(CHANNEL_REGISTERS, channel=True) for _ in range(4)]


def ring_transfer(nodes, frame):
    """Frame leaving the last node of the chain for a frame entering the first."""
    for node in nodes:
        frame = node.pass_frame(frame)
        if frame is None:
            return None
    return frame
