import unittest

import vblk_model as vm
from vblk_model import Descriptor, FLAG_NEXT, FLAG_WRITE, TYPE_FLUSH, TYPE_IN, TYPE_OUT


def dwords(sqe):
    return [int.from_bytes(sqe[4 * index:4 * index + 4], "little") for index in range(16)]


class ModelTest(unittest.TestCase):

    def setUp(self):
        self.block = vm.Block()
        self.configure(0, shift=0)
        self.configure(1, shift=3, sq_number=0x55, namespace=7)

    def configure(self, queue, shift, sq_number=1, namespace=1, enable=1):
        beat = vm.queue_config_beat(enable, shift, 8, sq_number, namespace, 0x9000, 0)
        self.block.packet(vm.tuser(vm.KIND_CONFIG, queue, 0), [beat])

    def chain(self, queue, request_type, sector, data, header_length=16, status_flags=FLAG_WRITE):
        flag = FLAG_WRITE if request_type == TYPE_IN else 0
        descriptors = [Descriptor(0x100, header_length, FLAG_NEXT)]
        descriptors += [Descriptor(address, length, FLAG_NEXT | flag) for address, length in data]
        descriptors.append(Descriptor(0x200, 1, status_flags))
        return self.block.packet(vm.tuser(vm.KIND_CHAIN, queue, 9), vm.chain_beats(request_type, sector, descriptors))

    # TRANSLATION

    def test_single_page_read(self):
        request = self.chain(0, TYPE_IN, 24, [(0x10200, 512)])
        words = dwords(request.sqe)
        self.assertEqual(words[0], 0x02)
        self.assertEqual(words[6] | words[7] << 32, 0x10200)
        self.assertEqual(words[8] | words[9] << 32, 0)
        self.assertEqual(words[10], 24)
        self.assertEqual(words[12], 0)
        self.assertEqual(vm.used_length(request, vm.VIRTIO_OK), 513)

    def test_two_pages_use_prp2(self):
        request = self.chain(0, TYPE_OUT, 0, [(0x10800, 4096)])
        words = dwords(request.sqe)
        self.assertEqual(words[0], 0x01)
        self.assertEqual(words[8] | words[9] << 32, 0x11000)
        self.assertFalse(request.has_list)
        self.assertEqual(vm.used_length(request, vm.VIRTIO_OK), 1)

    def test_block_shift(self):
        request = self.chain(1, TYPE_IN, 64, [(0x20000, 16384)])
        words = dwords(request.sqe)
        self.assertEqual(words[1], 7)
        self.assertEqual(words[10], 8)
        self.assertEqual(words[12], 3)
        self.assertEqual(request.sq_number, 0x55)
        self.assertEqual(request.list_entries, [0x21000, 0x22000, 0x23000])

    def test_largest_list(self):
        data = [(0x40200, 3584)] + [(0x41000 + 4096 * page, 4096) for page in range(15)] + [(0x50000, 512)]
        request = self.chain(0, TYPE_IN, 0, data)
        self.assertEqual(len(data) + 2, 19)
        self.assertEqual(len(request.list_entries), 16)
        self.assertEqual(request.list_entries[-1], 0x50000)
        self.assertEqual(dwords(request.sqe)[12], 127)

    def test_flush_fields_zero(self):
        request = self.chain(0, TYPE_FLUSH, 99, [])
        words = dwords(request.sqe)
        self.assertEqual(words[0], 0x00)
        self.assertEqual(words[6:13], [0] * 7)

    # CHECKS

    def test_reason_order(self):
        self.assertEqual((self.chain(0, 8, 0, [(0x1000, 4096)], header_length=8).head >> 8) & 0xFF, 1)
        self.assertEqual((self.chain(0, TYPE_IN, 0, [(0x1000, 4096)], header_length=8, status_flags=0).head >> 8) & 0xFF, 2)
        self.assertEqual((self.chain(0, TYPE_IN, 0, [(0x1000, 4096)], status_flags=0).head >> 8) & 0xFF, 3)
        self.assertEqual((self.chain(0, TYPE_FLUSH, 0, [(0x1000, 4096)]).head >> 8) & 0xFF, 4)
        self.assertEqual((self.chain(0, TYPE_IN, 0, [(0x1000, 69632)]).head >> 8) & 0xFF, 5)
        self.assertEqual((self.chain(0, TYPE_IN, 0, [(0x1000, 2048), (0x2000, 2048)]).head >> 8) & 0xFF, 6)
        self.assertEqual((self.chain(1, TYPE_IN, 4, [(0x1000, 4096)]).head >> 8) & 0xFF, 7)
        self.assertEqual((self.chain(5, TYPE_IN, 4, [(0x1000, 1000)]).head >> 8) & 0xFF, 8)

    def test_shift_7(self):
        self.configure(2, shift=7)
        punt = self.chain(2, TYPE_IN, 0, [(0x10000, 512)])
        self.assertIsInstance(punt, vm.Punt)
        self.assertEqual((punt.head >> 8) & 0xFF, vm.REASON_BLOCK)
        request = self.chain(2, TYPE_IN, 256, [(0x10000, 65536)])
        self.assertIsInstance(request, vm.Request)
        words = dwords(request.sqe)
        self.assertEqual(words[10], 2)
        self.assertEqual(words[12], 0)

    def test_long_chain_punt(self):
        punt = self.chain(0, TYPE_IN, 0, [(0x1000, 512)] * 21)
        self.assertEqual((punt.head >> 48) & 0xFF, 19)
        self.assertEqual((punt.head >> 56) & 0xFF, 23)
        self.assertEqual((punt.head >> 24) & 0xFF, 20)
        self.assertEqual(len(punt.bodies), 20)

    def test_malformed(self):
        event = self.block.packet(vm.tuser(vm.KIND_CONFIG, 2, 0x77), [0x03])
        self.assertEqual(event.head & 0xFFFF, 0x0302)
        self.assertEqual((event.head >> 32) & 0xFFFF, 0x77)
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_FIRMWARE, vm.NUM_QUEUES, 0), [5]), vm.Event)
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_CONFIG, vm.NUM_QUEUES, 0), [0x101]), vm.Event)
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_FIRMWARE, 1, 0), [5, 5]), vm.Event)
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_CONFIG, vm.NUM_QUEUES - 1, 0), [0x101]),
                              vm.QueueUpdate)

    def test_firmware_completion_needs_queue_operation(self):
        packet = vm.tuser(vm.KIND_FIRMWARE, 3, 0x1234)
        event = self.block.packet(packet, [40])
        self.assertIsInstance(event, vm.Event)
        self.assertEqual(event.head & 0xFFFF, 0x0302)
        self.assertEqual((event.head >> 16) & 31, 3)
        self.assertEqual((event.head >> 32) & 0xFFFF, 0x1234)
        self.configure(3, shift=0, enable=0)
        completion = self.block.packet(packet, [40])
        self.assertEqual((completion.queue, completion.head, completion.length), (3, 0x1234, 40))
        self.block.reset()
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_FIRMWARE, 0, 7), [40]), vm.Event)
        self.configure(0, shift=0)
        self.assertIsInstance(self.block.packet(vm.tuser(vm.KIND_FIRMWARE, 0, 7), [40]), vm.FirmwareCompletion)

    # STATUS

    def test_status_map(self):
        self.assertEqual(vm.virtio_status(0x000), vm.VIRTIO_OK)
        self.assertEqual(vm.virtio_status(0x6000), vm.VIRTIO_OK)
        self.assertEqual(vm.virtio_status(0x001), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x101), vm.VIRTIO_IOERR)
        self.assertEqual(vm.virtio_status(0x003), vm.VIRTIO_IOERR)
        self.assertEqual(vm.virtio_status(0x002), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x4002), vm.VIRTIO_UNSUPP)
        for code_type in (1, 2, 7):
            self.assertEqual(vm.virtio_status(code_type << 8 | 0x02), vm.VIRTIO_IOERR)

    def test_status_map_release_1_3(self):
        self.assertEqual(vm.virtio_status(0x00B), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x180), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x400B), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x4180), vm.VIRTIO_UNSUPP)
        self.assertEqual(vm.virtio_status(0x600B), vm.VIRTIO_UNSUPP)
        for status in (0x00A, 0x00C, 0x10B, 0x20B, 0x70B, 0x08B, 0x080, 0x181, 0x17F, 0x280, 0x780, 0x18B,
                       0x410B, 0x4080):
            self.assertEqual(vm.virtio_status(status), vm.VIRTIO_IOERR, hex(status))

    def test_used_length_follows_status(self):
        request = self.chain(0, TYPE_IN, 8, [(0x10000, 4096)])
        self.assertEqual(vm.used_length(request, vm.virtio_status(0x000)), 4097)
        self.assertEqual(vm.used_length(request, vm.virtio_status(0x00B)), 1)
        self.assertEqual(vm.used_length(request, vm.virtio_status(0x180)), 1)
        self.assertEqual(vm.used_length(request, vm.virtio_status(0x10B)), 1)


if __name__ == "__main__":
    unittest.main()
