from dataclasses import dataclass, field

PAGE = 4096
NUM_QUEUES = 22
MAX_DESCRIPTORS = 19
MAX_DATA_BYTES = 65536

KIND_CHAIN = 0
KIND_CONFIG = 1
KIND_FIRMWARE = 2
KIND_RESERVED = 3

FLAG_NEXT = 1
FLAG_WRITE = 2
FLAG_INDIRECT = 4

TYPE_IN = 0
TYPE_OUT = 1
TYPE_FLUSH = 4

OPCODE = {TYPE_IN: 0x02, TYPE_OUT: 0x01, TYPE_FLUSH: 0x00}

PUNT_TYPE = 2
REASON_UNSUPPORTED = 1
REASON_HEADER = 2
REASON_STATUS = 3
REASON_DIRECTION = 4
REASON_TOO_LONG = 5
REASON_PRP = 6
REASON_BLOCK = 7
REASON_DISABLED = 8

EVENT_STALE = 1
EVENT_NOT_OUTSTANDING = 2
EVENT_MALFORMED = 3

VIRTIO_OK = 0
VIRTIO_IOERR = 1
VIRTIO_UNSUPP = 2

MASK64 = (1 << 64) - 1


# DESCRIPTOR BEATS

@dataclass
class Descriptor:
    address: int
    length: int
    flags: int = 0
    next: int = 0

    def bits(self):
        return (self.address & MASK64) | (self.length << 64) | (self.flags << 96) | (self.next << 112)


def tuser(kind, queue, head):
    return (kind & 3) | ((queue & 31) << 2) | ((head & 0xFFFF) << 7)


def chain_beats(request_type, sector, descriptors, reserved=0, noise=0):
    """Bits 255:128 of later beats are ignored by the block, so they may carry noise."""
    beats = []
    for position, descriptor in enumerate(descriptors):
        data = descriptor.bits()
        if position == 0:
            data |= (request_type & 0xFFFFFFFF) << 128
            data |= (reserved & 0xFFFFFFFF) << 160
            data |= (sector & MASK64) << 192
        else:
            data |= (noise & ((1 << 128) - 1)) << 128
        beats.append(data)
    return beats


def queue_config_beat(enable, shift, size_log2, sq_number, namespace, base, used_index):
    return (1 | (enable & 1) << 8 | (shift & 7) << 9 | (size_log2 & 15) << 12
            | (sq_number & 0xFFFF) << 16 | (namespace & 0xFFFFFFFF) << 32
            | (base & MASK64) << 64 | (used_index & 0xFFFF) << 128)


def window_config_beat(base):
    return 2 | (base & MASK64) << 64


def firmware_completion_beat(length):
    return length & 0xFFFFFFFF


# BLOCK STATE

@dataclass
class Queue:
    enable: int = 0
    shift: int = 0
    size_log2: int = 0
    sq_number: int = 0
    namespace: int = 0
    base: int = 0
    used_index: int = 0


@dataclass
class Request:
    """A translated chain, with the fields the bench cannot know in advance left as zero."""
    sqe: bytes
    has_list: bool
    list_entries: list
    sq_number: int
    queue: int
    head: int
    status_address: int
    data_length: int
    is_read: bool


@dataclass
class Punt:
    head: int
    bodies: list


@dataclass
class Event:
    head: int


@dataclass
class QueueUpdate:
    queue: int
    state: Queue


@dataclass
class FirmwareCompletion:
    queue: int
    head: int
    length: int


@dataclass
class Block:
    num_queues: int = NUM_QUEUES
    queues: list = field(default_factory=list)
    configured: list = field(default_factory=list)     # a queue operation since reset
    window: int = 0

    def __post_init__(self):
        self.reset()

    def reset(self):
        self.queues = [Queue() for _ in range(32)]
        self.configured = [False] * 32
        self.window = 0

    def packet(self, user, beats):
        kind = user & 3
        queue = (user >> 2) & 31
        head = (user >> 7) & 0xFFFF
        if kind == KIND_CHAIN:
            return self.chain(queue, head, beats)
        if kind == KIND_RESERVED or len(beats) != 1 or queue >= self.num_queues:
            return malformed(queue, head)
        data = beats[0]
        if kind == KIND_CONFIG:
            operation = data & 0xFF
            if operation == 1:
                state = Queue(enable=(data >> 8) & 1, shift=(data >> 9) & 7,
                              size_log2=(data >> 12) & 15, sq_number=(data >> 16) & 0xFFFF,
                              namespace=(data >> 32) & 0xFFFFFFFF, base=(data >> 64) & MASK64,
                              used_index=(data >> 128) & 0xFFFF)
                self.queues[queue] = state
                self.configured[queue] = True
                return QueueUpdate(queue, Queue(**vars(state)))
            if operation == 2:
                self.window = (data >> 64) & MASK64
                return None
            return malformed(queue, head)

        # A queue left unconfigured since reset has no ring, so its firmware completion is refused.
        if not self.configured[queue]:
            return malformed(queue, head)
        return FirmwareCompletion(queue, head, data & 0xFFFFFFFF)

    # CHAIN CHECKS

    def chain(self, queue, head, beats):
        descriptors = [decode_descriptor(beat) for beat in beats]
        first = beats[0]
        request_type = (first >> 128) & 0xFFFFFFFF
        sector = (first >> 192) & MASK64
        reason = parser_reason(request_type, descriptors)
        if reason == 0:
            reason = self.translator_reason(queue, request_type, sector, descriptors)
        if reason:
            return punt(reason, queue, head, first, beats)
        return self.translate(queue, head, request_type, sector, descriptors)

    def translator_reason(self, queue, request_type, sector, descriptors):
        if queue >= self.num_queues or not self.queues[queue].enable:
            return REASON_DISABLED
        if request_type == TYPE_FLUSH:
            return 0
        shift = self.queues[queue].shift
        length = sum(descriptor.length for descriptor in descriptors[1:-1])
        if sector % (1 << shift) or length % (512 << shift):
            return REASON_BLOCK
        return 0

    # TRANSLATION

    def translate(self, queue, head, request_type, sector, descriptors):
        state = self.queues[queue]
        data = descriptors[1:-1]
        length = sum(descriptor.length for descriptor in data)
        entries = page_entries(data)
        prp1 = prp2 = lba = nlb_field = 0
        list_entries = []
        has_list = False
        if request_type != TYPE_FLUSH:
            prp1 = entries[0]
            if len(entries) == 2:
                prp2 = entries[1]
            elif len(entries) > 2:
                has_list = True
                list_entries = entries[1:]
                prp2 = self.window & ~((1 << 21) - 1)
            lba = sector >> state.shift
            nlb_field = ((length >> (9 + state.shift)) - 1) & 0xFFFF
        dwords = [0] * 16
        dwords[0] = OPCODE[request_type]
        dwords[1] = state.namespace
        dwords[6], dwords[7] = prp1 & 0xFFFFFFFF, prp1 >> 32
        dwords[8], dwords[9] = prp2 & 0xFFFFFFFF, (prp2 >> 32) & 0xFFFFFFFF
        dwords[10], dwords[11] = lba & 0xFFFFFFFF, (lba >> 32) & 0xFFFFFFFF
        dwords[12] = nlb_field
        sqe = b"".join(word.to_bytes(4, "little") for word in dwords)
        return Request(sqe=sqe, has_list=has_list, list_entries=list_entries,
                       sq_number=state.sq_number, queue=queue, head=head,
                       status_address=descriptors[-1].address, data_length=length,
                       is_read=request_type == TYPE_IN)


def decode_descriptor(beat):
    return Descriptor(beat & MASK64, (beat >> 64) & 0xFFFFFFFF, (beat >> 96) & 0xFFFF,
                      (beat >> 112) & 0xFFFF)


def parser_reason(request_type, descriptors):
    count = len(descriptors)
    if request_type not in OPCODE:
        return REASON_UNSUPPORTED
    if count < 2 or descriptors[0].length != 16 or descriptors[0].flags & FLAG_WRITE:
        return REASON_HEADER
    last = descriptors[-1]
    if last.length == 0 or not last.flags & FLAG_WRITE:
        return REASON_STATUS
    data = descriptors[1:-1]
    if any(descriptor.flags & FLAG_INDIRECT for descriptor in descriptors):
        return REASON_DIRECTION
    if request_type == TYPE_FLUSH and data:
        return REASON_DIRECTION
    if request_type != TYPE_FLUSH:
        if not data:
            return REASON_DIRECTION
        wanted = FLAG_WRITE if request_type == TYPE_IN else 0
        if any((descriptor.flags & FLAG_WRITE) != wanted for descriptor in data):
            return REASON_DIRECTION
    if count > MAX_DESCRIPTORS or sum(descriptor.length for descriptor in data) > MAX_DATA_BYTES:
        return REASON_TOO_LONG
    for position, descriptor in enumerate(data):
        if descriptor.length == 0 or descriptor.address % 4:
            return REASON_PRP
        if position > 0 and descriptor.address % PAGE:
            return REASON_PRP
        if position < len(data) - 1 and (descriptor.address + descriptor.length) % PAGE:
            return REASON_PRP
    return 0


def page_entries(data):
    entries = []
    for descriptor in data:
        entries.append(descriptor.address)
        page = descriptor.address - descriptor.address % PAGE + PAGE
        while page < descriptor.address + descriptor.length:
            entries.append(page)
            page += PAGE
    return entries


# FIRMWARE MESSAGES

def message_head(message_type, reason, queue, bodies, head=0, carried=0, total=0, high=0):
    return (message_type | reason << 8 | (queue & 31) << 16 | (bodies & 0xFF) << 24
            | (head & 0xFFFF) << 32 | (carried & 0xFF) << 48 | (total & 0xFF) << 56
            | (high & MASK64) << 64)


def punt(reason, queue, head, first, beats):
    carried = beats[:MAX_DESCRIPTORS]
    total = len(beats) if len(beats) <= 255 else 255
    bodies = [first >> 128] + [beat & ((1 << 128) - 1) for beat in carried]
    return Punt(message_head(1, reason, queue, len(bodies), head, len(carried), total), bodies)


def malformed(queue, head):
    return Event(message_head(PUNT_TYPE, EVENT_MALFORMED, queue, 0, head))


# COMPLETIONS

def virtio_status(nvme_status):
    """Map the 15-bit NVMe status field (CQE bits 127:113) to a virtio status byte."""
    code = nvme_status & 0xFF
    code_type = (nvme_status >> 8) & 7
    if code_type == 0 and code == 0:
        return VIRTIO_OK
    if code_type == 0 and code in (0x01, 0x02, 0x0B):
        return VIRTIO_UNSUPP
    if code_type == 1 and code == 0x80:
        return VIRTIO_UNSUPP
    return VIRTIO_IOERR


def used_length(request, status):
    if request.is_read and status == VIRTIO_OK:
        return request.data_length + 1
    return 1
