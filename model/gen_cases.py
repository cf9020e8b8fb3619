#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import vblk_model as vm
from vblk_model import Descriptor, FLAG_INDIRECT, FLAG_NEXT, FLAG_WRITE, TYPE_FLUSH, TYPE_IN, TYPE_OUT

# RECORD CODES

OP_END = 0x00
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_QUIET = 0x03
OP_SYNC = 0x04
OP_INJECT = 0x05
OP_KNOB = 0x06
OP_WAIT = 0x07
OP_RELEASE = 0x08
OP_SQE_LOW = 0x10
OP_SQE_HIGH = 0x11
OP_REQUEST = 0x12
OP_LIST = 0x13
OP_PUNT = 0x20
OP_BODY = 0x21
OP_EVENT = 0x22
OP_FIRMWARE = 0x30
OP_QUEUE = 0x40

KNOB_HOLD = 1
KNOB_RANDOM_ORDER = 2
KNOB_DELAY_MIN = 3
KNOB_DELAY_MAX = 4
KNOB_LIST_READ = 5
KNOB_CREDIT_MIN = 6
KNOB_CREDIT_MAX = 7
KNOB_CREDIT_HOLD = 8
KNOB_SQE_READY = 9
KNOB_RREADY = 10
KNOB_DESC_GAP = 11
KNOB_DUPLICATE = 12
KNOB_SQE_HOLD = 13

WAIT_SUBMITTED = 1
WAIT_OUTSTANDING = 3

INJECT_STALE = 1
INJECT_DUPLICATE = 2
INJECT_UNKNOWN = 3

NUM_QUEUES = vm.NUM_QUEUES
STATUS_BASE = 0x0000_0007_0000_0000
DATA_BASE = 0x0000_0010_0000_0000


class Case:
    """A stream of packets with the outcome the model gives for each."""

    def __init__(self, name):
        self.name = name
        self.block = vm.Block(num_queues=NUM_QUEUES)
        self.records = []
        self.sequence = 0
        self.heads = [0] * 32
        self.sector = 0x1000

    def emit(self, op, argument=0, argument2=0, data=0):
        self.records.append((op, argument & 0xFFFFFF, argument2 & 0xFFFFFFFF, data & ((1 << 256) - 1)))

    def knob(self, knob, value):
        self.emit(OP_KNOB, knob, value)

    def idle(self, cycles):
        self.emit(OP_IDLE, 0, cycles)

    def quiet(self):
        self.emit(OP_QUIET)

    def sync(self, mark):
        self.emit(OP_SYNC, mark)

    def wait_submitted(self):
        self.emit(OP_WAIT, WAIT_SUBMITTED)

    def wait_outstanding(self, count):
        self.emit(OP_WAIT, WAIT_OUTSTANDING, count)

    def inject(self, kind, value=0):
        self.emit(OP_INJECT, kind, value)

    def release(self, first, second=0xFF):
        self.emit(OP_RELEASE, first, second)

    def core_reset(self):
        self.block.reset()

    # PACKETS

    def packet(self, user, beats, nvme_status=0):
        sequence = self.sequence
        self.sequence += 1
        for position, beat in enumerate(beats):
            last = 1 if position == len(beats) - 1 else 0
            self.emit(OP_BEAT, user, sequence << 8 | last, beat)
        outcome = self.block.packet(user, beats)
        if isinstance(outcome, vm.Request):
            self.expect_request(sequence, outcome, nvme_status)
        elif isinstance(outcome, vm.Punt):
            self.emit(OP_PUNT, sequence, len(outcome.bodies), outcome.head)
            for position, body in enumerate(outcome.bodies):
                self.emit(OP_BODY, sequence, position, body)
        elif isinstance(outcome, vm.Event):
            self.emit(OP_EVENT, sequence, 0, outcome.head)
        elif isinstance(outcome, vm.QueueUpdate):
            self.emit(OP_QUEUE, outcome.queue, sequence, beats[0])
        elif isinstance(outcome, vm.FirmwareCompletion):
            self.emit(OP_FIRMWARE, sequence, 0,
                      outcome.queue | outcome.head << 32 | outcome.length << 64)
        return sequence, outcome

    def expect_request(self, sequence, request, nvme_status):
        status = vm.virtio_status(nvme_status)
        sqe = int.from_bytes(request.sqe, "little")
        self.emit(OP_SQE_LOW, sequence, request.sq_number, sqe & ((1 << 256) - 1))
        self.emit(OP_SQE_HIGH, sequence, int(request.has_list), sqe >> 256)
        info = (request.status_address | vm.used_length(request, 0) << 64 | request.head << 96
                | request.queue << 112 | len(request.list_entries) << 120
                | nvme_status << 128 | status << 144)
        self.emit(OP_REQUEST, sequence, 0, info)
        for row in range(0, len(request.list_entries), 4):
            data = 0
            for position, entry in enumerate(request.list_entries[row:row + 4]):
                data |= entry << (64 * position)
            self.emit(OP_LIST, sequence, row // 4, data)

    def configure(self, queue, enable=1, shift=0, size_log2=8, sq_number=None, namespace=1,
                  base=None, used_index=0, user_queue=None):
        if sq_number is None:
            sq_number = queue + 1
        if base is None:
            base = 0x0000_0020_0000_0000 + queue * 0x10_0000
        beat = vm.queue_config_beat(enable, shift, size_log2, sq_number, namespace, base, used_index)
        target = queue if user_queue is None else user_queue
        return self.packet(vm.tuser(vm.KIND_CONFIG, target, 0), [beat])

    def window(self, base):
        return self.packet(vm.tuser(vm.KIND_CONFIG, 0, 0), [vm.window_config_beat(base)])

    def firmware(self, queue, head, length):
        return self.packet(vm.tuser(vm.KIND_FIRMWARE, queue, head), [vm.firmware_completion_beat(length)])

    def head(self, queue):
        value = self.heads[queue]
        self.heads[queue] = (value + 3) & 0xFFFF
        return value

    def next_sector(self, count):
        sector = self.sector
        self.sector += max(count, 64)
        return sector

    def status_address(self):
        return STATUS_BASE + self.sequence * 0x40 + (self.sequence % 13)

    def chain(self, queue, request_type, sector, segments, nvme_status=0, header=None,
              status=None, extra_flags=0, head=None, reserved=0, noise=0):
        """Send a chain whose data descriptors are (address, length) pairs."""
        write_flag = FLAG_WRITE if request_type == TYPE_IN else 0
        descriptors = [header or Descriptor(STATUS_BASE - 0x1000 + self.sequence * 0x10, 16, FLAG_NEXT, 1)]
        for position, (address, length) in enumerate(segments):
            descriptors.append(Descriptor(address, length, FLAG_NEXT | write_flag | extra_flags,
                                          position + 2))
        descriptors.append(status or Descriptor(self.status_address(), 1, FLAG_WRITE))
        if head is None:
            head = self.head(queue)
        beats = vm.chain_beats(request_type, sector, descriptors, reserved, noise)
        return self.packet(vm.tuser(vm.KIND_CHAIN, queue, head), beats, nvme_status)

    def data_address(self, offset=0):
        return DATA_BASE + self.sequence * 0x2_0000 + offset

    def transfer(self, queue, request_type, length, offset=0, nvme_status=0, shift=0):
        sector = self.next_sector(length // 512) & ~((1 << shift) - 1)
        return self.chain(queue, request_type, sector, [(self.data_address(offset), length)], nvme_status)

    def flush(self, queue, nvme_status=0):
        return self.chain(queue, TYPE_FLUSH, 0, [], nvme_status)

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(f"// Generated by model/gen_cases.py from the reference model; case {self.name}.\n")
            for op, argument, argument2, data in self.records + [(OP_END, 0, 0, 0)]:
                stream.write(f"{op:02x}{argument:06x}{argument2:08x}{data:064x}\n")


# COMMON PIECES

def standard_queues(case, count=4, shifts=(0,)):
    for queue in range(count):
        case.configure(queue, shift=shifts[queue % len(shifts)], size_log2=8)


def split_chain(case, queue, request_type, total, offset, segment_pages, nvme_status=0):
    """Cut total bytes starting at a page offset into page-aligned descriptors."""
    base = case.data_address()
    segments = []
    address = base + offset
    remaining = total
    first = True
    while remaining:
        if first:
            length = min(remaining, vm.PAGE * segment_pages - offset)
            first = False
        else:
            length = min(remaining, vm.PAGE * segment_pages)
        segments.append((address, length))
        address += length
        remaining -= length
    shift = case.block.queues[queue].shift
    sector = case.next_sector(total // 512) >> shift << shift
    return case.chain(queue, request_type, sector, segments, nvme_status)


# RUNS

def workload():
    case = Case("workload")
    standard_queues(case, 4, shifts=(0, 3))
    case.window(0x0000_0040_0000_0000)
    case.knob(KNOB_DESC_GAP, 0)
    for number in range(240):
        request_type = TYPE_IN if number % 2 == 0 else TYPE_OUT
        case.transfer(number % 4, request_type, 16384, shift=3 if number % 4 % 2 else 0)
    case.quiet()
    return case


def latency():
    case = Case("latency")
    standard_queues(case, 2)
    case.quiet()
    for number in range(12):
        request_type = TYPE_IN if number % 3 else TYPE_OUT
        case.transfer(number % 2, request_type, 4096)
        case.quiet()
    return case


def translate():
    case = Case("translate")
    case.configure(0, shift=0)
    case.configure(1, shift=3, sq_number=0x0123, namespace=0x0A0B0C0D)
    case.configure(2, shift=1, sq_number=0xFFFF, namespace=0xFFFFFFFF)
    case.configure(3, shift=0, sq_number=9, namespace=2)
    case.window(0xFFFF_FF00_0060_0000)
    case.knob(KNOB_RANDOM_ORDER, 1)
    case.knob(KNOB_DELAY_MIN, 2)
    case.knob(KNOB_DELAY_MAX, 60)

    # PRP1 only
    case.chain(0, TYPE_IN, 8, [(case.data_address(512), 512)])
    case.chain(1, TYPE_OUT, 64, [(case.data_address(), 4096)])
    case.chain(0, TYPE_IN, 0x7FFF_FFFF_FFFF_FF00, [(case.data_address(4), 512)])
    case.chain(2, TYPE_OUT, 2, [(0xFFFF_FFFF_FFFF_E000, 1024)])

    # PRP1 and PRP2
    case.chain(0, TYPE_IN, 200, [(case.data_address(2048), 4096)])
    case.chain(3, TYPE_OUT, 300, [(case.data_address(), 8192)])
    case.chain(2, TYPE_IN, 400, [(case.data_address(2048), 2048), (case.data_address(4096), 4096)])
    case.chain(1, TYPE_IN, 512, [(case.data_address(3072), 1024), (case.data_address(4096), 7168)])

    # PRP lists of 3 to 16 entries
    for pages in range(3, 17):
        queue = pages % 4
        request_type = TYPE_IN if pages % 2 else TYPE_OUT
        if queue == 1:
            case.transfer(queue, request_type, pages * 4096, shift=3)
        elif queue == 2:
            case.transfer(queue, request_type, pages * 4096 - 1024, offset=1024, shift=1)
        else:
            case.transfer(queue, request_type, pages * 4096)
    split_chain(case, 0, TYPE_IN, 65536, 512, 1)
    split_chain(case, 3, TYPE_OUT, 65536, 512, 1)
    split_chain(case, 0, TYPE_OUT, 65536, 0, 3)
    split_chain(case, 2, TYPE_IN, 12288, 0, 1)
    case.chain(0, TYPE_IN, 2048, [(case.data_address(), 4096 * 3)], reserved=0xFFFFFFFF)
    case.chain(3, TYPE_OUT, 4096, [(case.data_address(), 4096), (case.data_address(4096), 8192)],
               status=Descriptor(case.status_address(), 16, FLAG_WRITE | FLAG_NEXT, 0xBEEF),
               noise=(1 << 128) - 1)

    # Flushes
    for queue in range(4):
        case.flush(queue)

    # Pages of several descriptors
    split_chain(case, 1, TYPE_OUT, 12288 + 8192, 0, 2)
    split_chain(case, 3, TYPE_IN, 16384 + 3072, 1024, 3)
    split_chain(case, 0, TYPE_IN, 40960 - 2048, 2048, 4)
    case.chain(0, TYPE_OUT, 7000, [(case.data_address(3072), 1024), (case.data_address(4096), 8192),
                                   (case.data_address(12288), 4096), (case.data_address(16384), 12288),
                                   (case.data_address(28672), 512)])
    case.chain(3, TYPE_IN, 7100, [(case.data_address(), 4096 * 5), (case.data_address(20480), 4096),
                                  (case.data_address(24576), 4096 * 2)])
    case.chain(2, TYPE_IN, 7200, [(case.data_address(512), 3584), (case.data_address(4096), 4096 * 3),
                                  (case.data_address(16384), 4096 * 4), (case.data_address(32768), 1536)])

    # Every queue
    for queue in range(4, NUM_QUEUES):
        case.configure(queue, shift=queue % 4, sq_number=0x100 + queue * 17, namespace=queue * 3 + 1,
                       size_log2=queue % 9)
    for number in range(3 * NUM_QUEUES):
        queue = number % NUM_QUEUES
        shift = case.block.queues[queue].shift
        pages = 1 + number % 5
        case.transfer(queue, TYPE_IN if number % 2 else TYPE_OUT, pages * 4096, shift=shift)

    # Status errors on translated requests
    case.transfer(0, TYPE_IN, 8192, nvme_status=0x002)
    case.transfer(3, TYPE_IN, 20480, nvme_status=0x001)
    case.transfer(1, TYPE_OUT, 4096, nvme_status=0x100, shift=3)
    case.quiet()

    # Back-to-back reads of lists over several queues
    for number in range(24):
        case.transfer(number % 4, TYPE_IN, (3 + number % 14) * 4096, shift=3 if number % 4 == 1 else 0)
    case.quiet()
    return case


def punts():
    case = Case("punt")
    case.configure(0, shift=0)
    case.configure(1, shift=3)
    case.configure(2, shift=0)
    case.configure(4, enable=0)
    good = lambda: case.transfer(0, TYPE_IN, 4096)
    header = lambda length=16, flags=FLAG_NEXT: Descriptor(0x3000_0000 + case.sequence * 16, length, flags, 1)
    status = lambda length=1, flags=FLAG_WRITE: Descriptor(case.status_address(), length, flags, 0)
    data = lambda offset=0: case.data_address(offset)

    good()
    # 1 unsupported type
    case.chain(0, 8, 0, [(data(), 4096)])
    case.chain(0, 0xFFFF_FFFF, 0, [(data(), 4096)], header=header(8))
    case.chain(2, 2, 0, [])
    # 2 bad header
    case.packet(vm.tuser(vm.KIND_CHAIN, 0, 77), vm.chain_beats(TYPE_IN, 0, [header()]))
    case.chain(0, TYPE_IN, 0, [(data(), 4096)], header=header(8))
    case.chain(0, TYPE_OUT, 0, [(data(), 4096)], header=header(16, FLAG_WRITE | FLAG_NEXT))
    case.chain(0, TYPE_IN, 0, [(data(), 4096)], header=header(32), status=status(0))
    good()
    # 3 bad status
    case.chain(0, TYPE_IN, 0, [(data(), 4096)], status=status(0))
    case.chain(2, TYPE_OUT, 0, [(data(), 4096)], status=status(1, 0))
    case.chain(0, TYPE_FLUSH, 0, [], status=status(1, FLAG_INDIRECT))
    # 4 bad direction
    case.chain(0, TYPE_IN, 0, [(data(), 4096)], extra_flags=FLAG_INDIRECT)
    case.chain(0, TYPE_IN, 0, [(data(), 4096)], header=header(16, FLAG_INDIRECT))
    case.chain(0, TYPE_OUT, 0, [(data(), 4096)], status=status(1, FLAG_WRITE | FLAG_INDIRECT))
    write_flagged = [Descriptor(header().address, 16, FLAG_NEXT), Descriptor(data(), 4096, FLAG_WRITE),
                     Descriptor(case.status_address(), 1, FLAG_WRITE)]
    case.packet(vm.tuser(vm.KIND_CHAIN, 2, 5), vm.chain_beats(TYPE_OUT, 8, write_flagged))
    read_unflagged = [Descriptor(header().address, 16, FLAG_NEXT), Descriptor(data(), 4096, 0),
                      Descriptor(case.status_address(), 1, FLAG_WRITE)]
    case.packet(vm.tuser(vm.KIND_CHAIN, 2, 6), vm.chain_beats(TYPE_IN, 8, read_unflagged))
    case.chain(1, TYPE_FLUSH, 0, [(data(), 4096)], extra_flags=FLAG_WRITE)
    case.chain(1, TYPE_IN, 0, [])
    case.chain(1, TYPE_OUT, 0, [], status=status(4))
    good()
    # 5 too long
    case.chain(0, TYPE_IN, 0, [(data(), 512)] * 20)
    case.chain(2, TYPE_OUT, 0, [(data() + 4096 * position, 4096) for position in range(21)])
    case.chain(0, TYPE_IN, 0, [(data(), 65536 + 4096)])
    case.chain(0, TYPE_IN, 0, [(data(512), 3584)] + [(data(4096 * position), 4096) for position in range(1, 17)])
    case.chain(2, TYPE_OUT, 0, [(data(), 4096)] * 300)
    # 6 PRP alignment
    case.chain(0, TYPE_IN, 0, [(data(), 0)])
    case.chain(0, TYPE_IN, 0, [(data(2), 512)])
    case.chain(0, TYPE_OUT, 0, [(data(), 4096), (data(4096 + 512), 512)])
    case.chain(2, TYPE_IN, 0, [(data(), 2048), (data(4096), 2048)])
    case.chain(2, TYPE_IN, 0, [(data(), 4096), (data(4096), 0)])
    good()
    # 7 block alignment
    case.chain(1, TYPE_IN, 4, [(data(), 4096)])
    case.chain(1, TYPE_OUT, 8, [(data(), 512)])
    case.chain(0, TYPE_IN, 8, [(data(), 1000)])
    case.chain(1, TYPE_IN, 9, [(data(), 1536)])
    # 8 queue disabled, also ahead of 7
    case.chain(4, TYPE_IN, 0, [(data(), 4096)])
    case.chain(5, TYPE_FLUSH, 0, [])
    case.chain(31, TYPE_IN, 3, [(data(), 1000)])
    case.chain(NUM_QUEUES, TYPE_OUT, 0, [(data(), 4096)])
    case.chain(NUM_QUEUES - 1, TYPE_OUT, 0, [(data(), 4096)])
    case.configure(2, enable=0)
    case.chain(2, TYPE_IN, 0, [(data(), 4096)])
    case.configure(2, shift=0)
    case.chain(2, TYPE_IN, 0x100, [(data(), 4096)])
    good()
    case.quiet()
    return case


def shift_7():
    case = Case("shift_7")
    case.configure(0, shift=7)
    case.configure(1, shift=6, sq_number=0x0706, namespace=0x0B)
    data = lambda offset=0: case.data_address(offset)

    # 512 bytes at sector 0, head 0
    case.chain(0, TYPE_IN, 0, [(data(), 512)])

    # Lengths short of one block
    for number, length in enumerate((512, 4096, 32768, 65024)):
        case.chain(0, TYPE_IN, 0x2000 + 0x100 * number, [(data(), length)])
        case.chain(0, TYPE_OUT, 0x2080 + 0x100 * number, [(data(), length)])

    # One whole block
    # The write starts at page offset 512, so its 65,536 bytes take 17 page entries.
    case.chain(0, TYPE_IN, 0x3000, [(data(), 65536)])
    case.chain(0, TYPE_OUT, 0x0000_0123_4567_8980, [(data(512), 65536)])

    # Sector off the block
    case.chain(0, TYPE_IN, 0x3040, [(data(), 65536)])
    case.chain(0, TYPE_OUT, 0x3081, [(data(), 65536)])

    # Shift 6 beside it
    case.chain(1, TYPE_IN, 0x40, [(data(), 512)])
    case.chain(1, TYPE_IN, 0x1000, [(data(), 65024)])
    case.chain(1, TYPE_OUT, 0x1040, [(data(), 32768)])
    case.chain(1, TYPE_IN, 0x1080, [(data(), 65536)])

    # Queue 1 moved to shift 7
    # The queue is drained first, because this queue operation sets used index 0 again on the same
    # ring, and an outstanding completion could then take a slot of either ring at one address.
    case.quiet()
    case.configure(1, shift=7, sq_number=0x0707, namespace=0x0B)
    case.chain(1, TYPE_OUT, 0x1100, [(data(), 32768)])
    case.chain(1, TYPE_IN, 0x1180, [(data(), 65536)])
    case.flush(0)
    case.quiet()
    return case


def configuration():
    case = Case("config")
    case.knob(KNOB_DELAY_MIN, 60)
    case.knob(KNOB_DELAY_MAX, 240)
    case.knob(KNOB_RANDOM_ORDER, 1)
    case.firmware(5, 0x0505, 40)
    case.configure(0, shift=0, size_log2=3)
    case.configure(1, shift=0, size_log2=8, used_index=0xFFFC)
    case.configure(2, shift=2, size_log2=0)
    case.configure(3, shift=0, size_log2=15, used_index=0x7FFE)

    # Queue operations between chains of one queue
    bases = [0x0000_0020_0000_0000 + 0x1_0000 * step for step in range(8)]
    for step in range(8):
        shift = step % 4
        case.configure(0, shift=shift, size_log2=3 + step % 3, namespace=step + 1,
                       sq_number=0x40 + step, base=bases[step], used_index=step * 1000)
        for number in range(3):
            case.transfer(0, TYPE_IN if number % 2 == 0 else TYPE_OUT, 4096 << (number % 3), shift=shift)
            case.transfer(1, TYPE_OUT, 8192)
    case.idle(200)

    # Window operation between list chains
    case.transfer(1, TYPE_IN, 4 * 4096)
    case.window(0x0000_1234_5660_0000)
    case.transfer(1, TYPE_IN, 5 * 4096)
    case.window(0x8000_0000_001F_FFFF)
    case.transfer(3, TYPE_OUT, 6 * 4096)
    case.window(0)
    case.transfer(3, TYPE_OUT, 7 * 4096)

    # Firmware completions beside block completions
    for number in range(6):
        queue = 1 if number % 2 else 3
        case.transfer(queue, TYPE_IN, 8192)
        sequence, outcome = case.chain(queue, 8, 0, [(case.data_address(), 4096)])
        head = (outcome.head >> 32) & 0xFFFF
        case.transfer(queue, TYPE_OUT, 4096)
        case.firmware(queue, head, 100 + number)
    case.firmware(2, 0x4242, 0)

    # Queue 2 disabled and enabled again
    case.transfer(2, TYPE_IN, 4096, shift=2)
    case.quiet()
    case.configure(2, enable=0, shift=2, size_log2=0, base=0x0000_0020_0020_0000)
    case.transfer(2, TYPE_IN, 4096, shift=2)
    case.firmware(2, 0x0202, 9)
    case.configure(2, enable=1, shift=0, size_log2=1, base=0x0000_0020_0030_0000, used_index=7)
    case.transfer(2, TYPE_IN, 4096)
    case.transfer(2, TYPE_OUT, 512)

    # Malformed packets
    case.packet(vm.tuser(vm.KIND_RESERVED, 3, 0x111), [0x1234])
    case.packet(vm.tuser(vm.KIND_RESERVED, 0, 0x222), [1, 2, 3])
    case.packet(vm.tuser(vm.KIND_CONFIG, 1, 0x333), [0])
    case.packet(vm.tuser(vm.KIND_CONFIG, 1, 0x334), [3 | 1 << 8])
    case.packet(vm.tuser(vm.KIND_CONFIG, 1, 0x335), [0xFF])
    case.configure(NUM_QUEUES, user_queue=NUM_QUEUES)
    case.configure(31, user_queue=31)
    case.packet(vm.tuser(vm.KIND_CONFIG, 1, 0x336),
                [vm.queue_config_beat(1, 0, 8, 1, 1, 0x50_0000, 0), vm.queue_config_beat(1, 0, 8, 1, 1, 0, 0)])
    case.packet(vm.tuser(vm.KIND_FIRMWARE, NUM_QUEUES, 0x337), [16])
    case.packet(vm.tuser(vm.KIND_FIRMWARE, 1, 0x338), [16, 16])
    case.firmware(NUM_QUEUES - 1, 0x339, 16)
    case.transfer(1, TYPE_IN, 4096)

    # The firmware completion refused at the start, once its queue is configured
    case.configure(5, size_log2=4)
    case.firmware(5, 0x0505, 40)
    case.quiet()
    return case


def completions():
    case = Case("completion")
    standard_queues(case, 4)
    case.quiet()
    statuses = [0x000, 0x001, 0x002, 0x100, 0x281, 0x6000, 0x4001, 0x700, 0x0FF, 0x101, 0x000, 0x3000]
    for round_number in range(3):
        case.knob(KNOB_HOLD, 1)
        for number in range(24):
            status = statuses[(number + round_number) % len(statuses)]
            request_type = (TYPE_IN, TYPE_OUT, TYPE_IN, TYPE_FLUSH)[number % 4]
            if request_type == TYPE_FLUSH:
                case.flush(number % 4, status)
            else:
                case.transfer(number % 4, request_type, 4096 * (1 + number % 5), nvme_status=status)
        case.wait_submitted()
        case.knob(KNOB_RANDOM_ORDER, 1)
        case.knob(KNOB_DELAY_MIN, 0)
        case.knob(KNOB_DELAY_MAX, 4 if round_number else 0)
        case.knob(KNOB_HOLD, 0)
        case.quiet()
        sequence, _ = case.transfer(round_number, TYPE_IN, 4096)
        case.quiet()
        case.inject(INJECT_DUPLICATE, sequence)
        case.inject(INJECT_UNKNOWN)
        case.inject(INJECT_STALE, 1)
        case.inject(INJECT_STALE, 0x80)
        case.quiet()

    # Duplicate completion one to six pcie cycles behind the first
    case.knob(KNOB_DELAY_MAX, 0)
    for gap in range(1, 7):
        case.knob(KNOB_DUPLICATE, gap)
        case.transfer(0, TYPE_IN, 4096)
        case.quiet()
    case.knob(KNOB_DUPLICATE, 0)
    case.transfer(0, TYPE_IN, 4096)
    case.quiet()

    # Status map rows, also short runs of their own
    status_rows(case, *STATUS_ROWS_1_1)
    status_rows(case, *STATUS_ROWS_1_3)
    return case


# STATUS MAP ROWS
# Each set is the NVMe statuses of reads and writes, then those of flushes.
STATUS_ROWS_1_1 = ([0x002, 0x102, 0x202, 0x702, 0x001, 0x003, 0x000, 0x4002], [0x002, 0x702])
STATUS_ROWS_1_3 = ([0x00B, 0x10B, 0x20B, 0x70B, 0x080, 0x180, 0x280, 0x780,
                    0x00A, 0x00C, 0x17F, 0x181, 0x400B, 0x4180],
                   [0x00B, 0x180, 0x70B, 0x080])


def status_map():
    case = Case("status")
    standard_queues(case, 2)
    case.quiet()
    status_rows(case, *STATUS_ROWS_1_1)
    return case


def status_map_1_3():
    case = Case("status_1_3")
    standard_queues(case, 2)
    case.quiet()
    status_rows(case, *STATUS_ROWS_1_3)
    return case


def status_rows(case, statuses, flush_statuses):
    for request_type in (TYPE_IN, TYPE_OUT):
        for number, status in enumerate(statuses):
            case.transfer(number % 2, request_type, 4096 * (1 + number % 3), nvme_status=status)
        case.quiet()
    for number, status in enumerate(flush_statuses):
        case.flush(number % 2, status)
    case.quiet()

    # Same statuses completed out of order
    case.knob(KNOB_HOLD, 1)
    for number, status in enumerate(statuses):
        case.transfer(number % 2, (TYPE_OUT, TYPE_IN)[number % 2], 8192, nvme_status=status)
    case.wait_submitted()
    case.knob(KNOB_RANDOM_ORDER, 1)
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 4)
    case.knob(KNOB_HOLD, 0)
    case.quiet()


def credits():
    case = Case("credit")
    standard_queues(case, 4)
    case.quiet()
    case.knob(KNOB_CREDIT_HOLD, 800)
    for number in range(10):
        case.transfer(number % 4, TYPE_IN, 8192)
        case.chain(number % 4, 8, 0, [(case.data_address(), 4096)])
    case.quiet()

    # One queue back to back
    case.knob(KNOB_CREDIT_MIN, 6)
    case.knob(KNOB_CREDIT_MAX, 6)
    case.knob(KNOB_HOLD, 1)
    for number in range(32):
        case.transfer(0, TYPE_IN if number % 2 else TYPE_OUT, 4096)
    case.wait_submitted()
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 0)
    case.knob(KNOB_HOLD, 0)
    case.idle(20)
    case.knob(KNOB_CREDIT_HOLD, 300)
    case.quiet()

    # Duplicate completion waiting behind a stalled punt while its tag is given again
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 0)
    case.knob(KNOB_CREDIT_HOLD, 400)
    case.chain(1, 8, 0, [(case.data_address(), 4096)] * 17)
    case.knob(KNOB_DUPLICATE, 1)
    case.transfer(1, TYPE_IN, 4096)
    case.wait_submitted()
    case.idle(10)
    case.knob(KNOB_DUPLICATE, 0)
    case.knob(KNOB_HOLD, 1)
    case.transfer(1, TYPE_IN, 4096)
    case.wait_submitted()
    case.idle(100)
    case.knob(KNOB_HOLD, 0)
    case.quiet()

    # Slow and uneven credits
    case.knob(KNOB_CREDIT_MIN, 1)
    case.knob(KNOB_CREDIT_MAX, 40)
    for number in range(40):
        case.transfer(number % 2, TYPE_IN, 4096 * (1 + number % 4))
        if number % 5 == 0:
            case.chain(2, 8, 0, [(case.data_address(), 4096)])
    case.quiet()
    return case


def axi_reads():
    case = Case("axi")
    standard_queues(case, 2)
    case.quiet()
    case.knob(KNOB_HOLD, 1)
    case.knob(KNOB_LIST_READ, 0)
    for number in range(10):
        case.transfer(number % 2, TYPE_IN, 4096 * (3 + (number * 5) % 14))
    case.transfer(0, TYPE_OUT, 65536)
    case.wait_submitted()
    case.sync(1)
    case.knob(KNOB_LIST_READ, 1)
    case.knob(KNOB_RREADY, 40)
    case.knob(KNOB_HOLD, 0)
    case.quiet()
    case.sync(2)
    case.knob(KNOB_RREADY, 100)
    for number in range(8):
        case.transfer(1, TYPE_IN, 4096 * (4 + number))
    case.quiet()
    return case


def core_reset():
    case = Case("core_reset")
    standard_queues(case, 4)
    case.quiet()
    case.sync(5)
    case.window(0x0000_0040_0000_0000)
    case.knob(KNOB_HOLD, 1)
    case.knob(KNOB_LIST_READ, 0)
    for number in range(24):
        case.transfer(number % 4, TYPE_IN if number % 2 else TYPE_OUT, 4096 * (1 + number % 6))
        if number % 6 == 0:
            case.chain(number % 4, 8, 0, [(case.data_address(), 4096)])
    case.wait_submitted()
    case.sync(1)
    for number in range(10):
        case.transfer(number % 4, TYPE_IN, 4096 * (2 + number % 4))
    case.sync(2)
    case.core_reset()
    standard_queues(case, 4)
    case.window(0x0000_0080_0000_0000)

    # Firmware completions on queues configured after the reset
    for queue in (1, 3):
        sequence, outcome = case.chain(queue, 8, 0, [(case.data_address(), 4096)])
        case.firmware(queue, (outcome.head >> 32) & 0xFFFF, 300 + queue)
    case.knob(KNOB_LIST_READ, 1)
    case.knob(KNOB_HOLD, 0)
    for number in range(20):
        case.transfer(number % 4, TYPE_IN if number % 3 else TYPE_OUT, 4096 * (1 + number % 5))
    case.quiet()
    case.sync(3)
    case.core_reset()
    case.firmware(1, 0x0631, 12)
    case.configure(1)
    case.firmware(1, 0x0631, 12)
    for number in range(6):
        case.transfer(1, TYPE_IN, 8192)
    case.quiet()
    return case


def pcie_reset():
    case = Case("pcie_reset")
    standard_queues(case, 4)
    case.knob(KNOB_HOLD, 1)
    case.knob(KNOB_LIST_READ, 0)
    for number in range(20):
        case.transfer(number % 4, TYPE_IN if number % 2 else TYPE_OUT, 4096 * (1 + number % 6))
    case.wait_submitted()
    case.sync(1)
    for number in range(10):
        case.transfer(number % 4, TYPE_IN, 4096 * (1 + number % 4))
    case.sync(2)
    for number in range(8):
        case.transfer(number % 4, TYPE_OUT, 4096 * (1 + number % 4))
    case.sync(3)
    case.knob(KNOB_LIST_READ, 1)
    case.knob(KNOB_HOLD, 0)
    for number in range(12):
        case.transfer(number % 4, TYPE_IN, 4096 * (1 + number % 5))
    case.quiet()
    case.sync(4)
    for number in range(4):
        case.transfer(number, TYPE_IN, 8192)
    case.firmware(2, 0x0424, 77)
    case.quiet()

    # Completions held behind a stalled punt: two in the flit queue, one in the read register
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 0)
    case.knob(KNOB_HOLD, 1)
    for number in range(3):
        case.transfer(number, TYPE_IN, 4096, nvme_status=0x001 if number == 1 else 0)
    case.wait_submitted()
    case.knob(KNOB_CREDIT_HOLD, 1)
    case.chain(3, 8, 0, [(case.data_address(), 4096)] * 17)
    case.idle(40)
    case.knob(KNOB_HOLD, 0)
    case.sync(5)
    case.quiet()

    for step in range(6):
        case.knob(KNOB_HOLD, 1)
        case.sync(10 + 2 * step)
        case.core_reset()
        case.configure(0)
        case.transfer(0, TYPE_IN, 4096)
        case.sync(11 + 2 * step)
        case.core_reset()
        case.knob(KNOB_HOLD, 0)
        case.configure(0)
        case.transfer(0, TYPE_IN, 4096)
        case.quiet()

    # Short pcie resets on an idle block, then a chain that must be translated after them
    case.sync(30)
    case.transfer(0, TYPE_IN, 4096)
    case.quiet()
    return case


def exhaustion():
    case = Case("exhaust")
    standard_queues(case, 2)
    case.quiet()
    case.knob(KNOB_HOLD, 1)
    for number in range(258):
        case.transfer(number % 2, TYPE_IN if number % 3 else TYPE_OUT, 4096)
    case.wait_outstanding(256)
    case.idle(300)
    case.knob(KNOB_RANDOM_ORDER, 1)
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 0)
    case.knob(KNOB_HOLD, 0)
    case.quiet()
    case.knob(KNOB_HOLD, 1)
    for number in range(66):
        case.transfer(number % 2, TYPE_IN, 16384)
    case.wait_outstanding(64)
    case.idle(300)
    case.knob(KNOB_HOLD, 0)
    for number in range(40):
        case.transfer(number % 2, TYPE_OUT, 4096 * (3 + number % 3))
    case.quiet()

    # Lists held and freed in random order for a long stretch
    case.knob(KNOB_DELAY_MIN, 40)
    case.knob(KNOB_DELAY_MAX, 500)
    for number in range(240):
        case.transfer(number % 2, TYPE_IN if number % 3 else TYPE_OUT, 4096 * (3 + number % 14))
    case.quiet()

    # Pairs of free lists
    # With every list held, two lists are freed and taken again. The two lowest free lists decide
    # the search, so each pair pits one list against a lower one.
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 0)
    case.knob(KNOB_LIST_READ, 0)
    case.knob(KNOB_HOLD, 1)
    for number in range(64):
        case.transfer(number % 2, TYPE_IN, 16384)
    case.wait_outstanding(64)
    for upper in range(1, 64):
        lowers = sorted({1 << bit for bit in range(6) if 1 << bit < upper} | {0, upper - 1})
        for lower in lowers:
            case.release(lower, upper)
            case.transfer(0, TYPE_IN, 16384)
            case.transfer(1, TYPE_OUT, 16384)
            case.wait_outstanding(64)
    case.knob(KNOB_HOLD, 0)
    case.knob(KNOB_LIST_READ, 1)
    case.quiet()

    # SQ buffer full
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 8)
    case.knob(KNOB_SQE_HOLD, 600)
    for number in range(80):
        case.transfer(number % 2, TYPE_IN, 4096)
    case.quiet()
    return case


def random_mix(seed):
    generator = random.Random(seed)
    case = Case(f"random_{seed}")
    shifts = [generator.choice((0, 0, 1, 3)) for _ in range(NUM_QUEUES)]
    bases = [0x0000_0020_0000_0000 + queue * 0x10_0000 for queue in range(NUM_QUEUES)]
    for queue in range(NUM_QUEUES):
        case.configure(queue, shift=shifts[queue], size_log2=generator.randint(0, 9),
                       used_index=generator.randint(0, 0xFFFF), base=bases[queue])
    case.window(generator.getrandbits(64))
    case.knob(KNOB_RANDOM_ORDER, 1)
    case.knob(KNOB_DELAY_MIN, 0)
    case.knob(KNOB_DELAY_MAX, 200)
    case.knob(KNOB_CREDIT_MIN, 1)
    case.knob(KNOB_CREDIT_MAX, 8)
    case.knob(KNOB_SQE_READY, 70)
    case.knob(KNOB_RREADY, 60)
    case.knob(KNOB_DESC_GAP, 25)
    statuses = [0] * 12 + [0x001, 0x002, 0x100, 0x6000]
    for number in range(260):
        choice = generator.random()
        queue = generator.randrange(NUM_QUEUES)
        shift = shifts[queue]
        status = generator.choice(statuses)
        if choice < 0.55:
            pages = generator.choice((1, 1, 2, 3, 4, 4, 4, 8, 16))
            offset = generator.choice((0, 0, 0, 512 << shift)) if pages < 16 else 0
            length = pages * 4096 - offset
            length -= length % (512 << shift)
            case.chain(queue, generator.choice((TYPE_IN, TYPE_OUT)), case.next_sector(length // 512) >> shift << shift,
                       [(case.data_address(offset), length)], status, noise=generator.getrandbits(128))
        elif choice < 0.65:
            offset = generator.choice((0, 0, 512 << shift, 2048))
            split_chain(case, queue, generator.choice((TYPE_IN, TYPE_OUT)),
                        generator.choice((8192, 16384, 24576, 65536)) - offset, offset,
                        generator.choice((1, 2, 3, 4)), status)
        elif choice < 0.72:
            case.flush(queue, status)
        elif choice < 0.82:
            sequence, outcome = case.chain(queue, generator.choice((8, 11, TYPE_IN)), 3,
                                           [(case.data_address(2), 4096)])
            if isinstance(outcome, vm.Punt) and generator.random() < 0.5:
                case.firmware(queue, (outcome.head >> 32) & 0xFFFF, generator.getrandbits(32))
        elif choice < 0.85:
            case.packet(vm.tuser(generator.choice((vm.KIND_RESERVED, vm.KIND_CONFIG)), generator.randrange(32),
                                 generator.getrandbits(16)), [0xFE] * generator.randint(1, 2))
        elif choice < 0.88:
            shifts[queue] = generator.choice((0, 1, 3))
            bases[queue] += 0x1000
            case.configure(queue, shift=shifts[queue], size_log2=generator.randint(0, 9),
                           used_index=generator.randint(0, 0xFFFF), base=bases[queue])
        elif choice < 0.90:
            case.window(generator.getrandbits(64))
        elif choice < 0.92:
            case.quiet()
            sequence, _ = case.transfer(queue, TYPE_IN, 4096, 0, 0, shift)
            case.quiet()
            case.inject(generator.choice((INJECT_DUPLICATE, INJECT_UNKNOWN)), sequence)
            case.inject(INJECT_STALE, generator.randint(1, 255))
        elif choice < 0.94:
            case.idle(generator.randint(1, 200))
        else:
            case.chain(queue, TYPE_IN, 0, [(case.data_address(), 512)] * generator.randint(18, 24))
    case.quiet()
    return case


RUNS = {
    "workload": workload,
    "latency": latency,
    "translate": translate,
    "punt": punts,
    "config": configuration,
    "completion": completions,
    "status": status_map,
    "status_1_3": status_map_1_3,
    "credit": credits,
    "axi": axi_reads,
    "core_reset": core_reset,
    "pcie_reset": pcie_reset,
    "exhaust": exhaustion,
    "shift_7": shift_7,
}

RANDOM_SEEDS = (1, 2)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--num-queues", type=int, default=vm.NUM_QUEUES)
    arguments = parser.parse_args()
    global NUM_QUEUES
    NUM_QUEUES = arguments.num_queues
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = [builder() for builder in RUNS.values()] + [random_mix(seed) for seed in RANDOM_SEEDS]
    for case in cases:
        case.write(out / f"{case.name}.hex")
        print(f"{case.name}: {len(case.records) + 1} records, {case.sequence} packets")


if __name__ == "__main__":
    main()
