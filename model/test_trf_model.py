# Reference model self-checks

import unittest

import trf_model as model
from trf_model import OutputRecord

# Sync record of 16 bytes: class load, PC 0x1000, address 0xDEADBEEF
SYNC = bytes.fromhex("5f000000" "001000000000" "efbeadde0000")
FILLER = bytes.fromhex("03000000")


def write(dest):
    return bytes([0x03, 0x40 | dest, 0x00, 0x00])


def read(src1=None, src2=None):
    return bytes([0x03, 0x00,
                  0x00 if src1 is None else 0x40 | src1,
                  0x00 if src2 is None else 0x40 | src2])


def distances(stream, number):
    return stream[number].src1_distance, stream[number].src2_distance


class TraceRecords(unittest.TestCase):
    def test_sync_and_pad(self):
        trace = SYNC + bytes.fromhex("821122") + bytes.fromhex("03450000") + read(5)
        stream = model.replay(trace)
        self.assertEqual(stream, [
            OutputRecord(0x1000, 0xDEADBEEF, 1, 0, 0),
            OutputRecord(0x1004, 0xDEADBEEF, 0, 0, 0),
            OutputRecord(0x1008, 0xDEADBEEF, 0, 1, 0),
        ])

    def test_pc_wraps_at_48_bits(self):
        trace = bytes.fromhex("4f000000" "fcffffffffff" "000000000000") + FILLER + FILLER
        pcs = [record.pc for record in model.replay(trace)]
        self.assertEqual(pcs, [0xFFFF_FFFF_FFFC, 0, 4])

    def test_bytes_past_length_read_as_zero(self):
        # Size 2 in a 5-byte record: the high delta byte is past the length,
        # so 0xF0 is +240, not the -16144 that the next byte 0xC0 would make.
        trace = SYNC + bytes.fromhex("040080" "00f0") + bytes.fromhex("c0")
        # A 2-byte record with size 1: the delta byte is past the length, so
        # the PC stays, and both sources read as absent.
        trace += bytes.fromhex("01c7") + read(7, 7)
        stream = model.replay(trace)
        self.assertEqual([record.pc for record in stream], [0x1000, 0x10F0, 0x10F4, 0x10F4, 0x10F8])
        self.assertEqual(distances(stream, 3), (0, 0))
        self.assertEqual(distances(stream, 4), (1, 1))

    def test_pc_delta_size_seven_reads_as_six(self):
        branch = bytes.fromhex("3f808080" "fcffffffffff" "100000000000")
        stream = model.replay(SYNC + branch)
        self.assertEqual(stream[1], OutputRecord(0x0FFC, 0xDEADBEFF, 3, 0, 0))

    def test_record_cut_at_trace_end(self):
        stream = model.replay(SYNC + bytes.fromhex("0700000000"))
        self.assertEqual(len(stream), 1)


class Rename(unittest.TestCase):
    def test_source_read_before_own_destination(self):
        trace = SYNC + write(5) + bytes.fromhex("03454500") + read(5, 5)
        trace += bytes.fromhex("03464600") + read(6)
        stream = model.replay(trace)
        self.assertEqual([distances(stream, n) for n in range(1, 6)],
                         [(0, 0), (1, 0), (1, 1), (0, 0), (1, 0)])

    def test_distance_cap(self):
        # Register 9 is written by record 1 and read by records 32,768 and 32,769
        trace = SYNC + write(9) + FILLER * 32766 + read(9) + read(None, 9)
        stream = model.replay(trace)
        self.assertEqual(distances(stream, 32768), (32767, 0))
        self.assertEqual(distances(stream, 32769), (0, 0))

    def test_no_producer_after_sequence_wrap(self):
        # Writes at records 3 and 4 meet the read at 65,540 at distances of
        # 65,537 and 65,536, which a 16-bit sequence number sees as 1 and 0.
        trace = SYNC + FILLER * 2 + write(48) + write(49) + FILLER * 65535 + read(48, 49)
        stream = model.replay(trace)
        self.assertEqual(len(stream), 65541)
        self.assertEqual(distances(stream, 65540), (0, 0))

    def test_pad_is_not_numbered(self):
        trace = SYNC + write(12) + bytes.fromhex("8f" + "ff" * 15) + read(12)
        self.assertEqual(distances(model.replay(trace), 2), (1, 0))


class Memory(unittest.TestCase):
    def setUp(self):
        self.memory = model.TraceMemory()
        self.trace = SYNC + write(1) * 4 + read(1) * 8
        self.memory.write(0x400, self.trace)

    def control(self, *packets):
        self.memory.write(0, b"".join(packets))

    def test_error_beat_reads_as_pads(self):
        descriptor = model.Descriptor(0x400, 1, 0, 0)
        self.assertEqual(len(model.replay(self.memory.trace(descriptor))), 13)
        self.memory.error_beats = {0x400 // 32 + 1}
        self.assertEqual(self.memory.trace(descriptor)[32:], bytes([0x8F]) * 32)
        self.assertEqual(len(model.replay(self.memory.trace(descriptor))), 5)

    def test_start_address_low_bits_ignored(self):
        descriptor = model.Descriptor(0x43F, 1, 0, 0)
        self.assertEqual(self.memory.trace(descriptor), self.trace)

    def test_error_beat_in_control_stream(self):
        descriptor = model.Descriptor(0x400, 1, 0, 0)
        self.control(model.desc_packet(5, descriptor),
                     model.packet(model.START, 5),
                     model.packet(model.END))
        streams, modes = model.expected_top(self.memory)
        self.assertEqual(len(streams[5]), 13)
        self.assertEqual(modes[5], model.MODE_ONE)

        self.memory.error_beats = {1}
        streams, modes = model.expected_top(self.memory)
        self.assertEqual(streams, {})
        self.assertEqual(modes[5], model.MODE_NONE)

    def test_context_modes(self):
        self.control(*[model.desc_packet(context, model.Descriptor(0x400, 1, 16 * (context % 4), 16))
                       for context in (0, 1, 2, 3, 16)],
                     *[model.packet(model.START, context) for context in (0, 1, 2, 3)],
                     model.packet(model.START, 0),
                     model.packet(model.STOP, 1),
                     model.packet(model.START, 1),
                     model.packet(model.STOP, 2),
                     model.packet(model.POWER_OFF),
                     model.packet(model.START, 3),
                     model.packet(model.POWER_ON),
                     model.packet(model.START, 2),
                     model.packet(model.START, 16),
                     model.packet(model.END))
        _, modes = model.expected_top(self.memory)
        self.assertEqual(modes[:5], [model.MODE_ANY, model.MODE_ANY, model.MODE_RESTARTED, model.MODE_ANY,
                                     model.MODE_NONE])
        self.assertEqual(modes[16], model.MODE_ONE)

    def test_overlapping_regions_rejected(self):
        self.control(model.desc_packet(16, model.Descriptor(0x400, 1, 60, 8)),
                     model.desc_packet(17, model.Descriptor(0x400, 1, 2, 4)),
                     model.packet(model.START, 16),
                     model.packet(model.START, 17),
                     model.packet(model.END))
        with self.assertRaises(ValueError):
            model.expected_top(self.memory)


if __name__ == "__main__":
    unittest.main()
