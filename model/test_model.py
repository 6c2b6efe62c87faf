#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from isa import OPCODES, AsmError, assemble, disassemble, encode  # noqa: E402
from chip import (Chip, RuleError, FREE, HOST_FILL, READY, CTRL, STATUS, IRQ_STATUS,  # noqa: E402
                  PE_STATUS, PE_START, PE_HALT, LB_COMMIT, FMT_SHIFT, MODE_REFUSED, UCODE_REFUSED,
                  HOST_ERROR, DISCARD_COUNT, SOFT_CUT,
                  afe_sample, format_sample, next_sample_address, sample_address)


def load(chip, element, source):
    for address, word in enumerate(assemble(source)):
        chip.cfg_write(0x8000 + (element << 10) + address, word)


def run_packets(chip, words):
    for word in words:
        chip.host_word(word)
    chip.settle()


class Assembler(unittest.TestCase):
    def test_encodings(self):
        cases = {
            "NOP": 0x00000000,
            "HALT": 0x08000000,
            "LDI r3, 0xBEEF": 0x1180BEEF,
            "LDI r1, -1": 0x1080FFFF,
            "ADD r1, r2, r3": 0x18918000,
            "ADDI r15, r14, -1": 0x2FF07FFF,
            "MUL r4, r5, r6, 15": 0x522B000F,
            "SHR r1, r2, 3": 0x58900003,
            "CLIP r2, r3, 32767": 0x69187FFF,
            "RECV r7": 0x83800000,
            "SEND r9, 1": 0x88480001,
            "LD r1, r0, 1": 0x90800001,
            "LOOP r13, 200": 0x986800C8,
            "BLT r2, 17": 0xB0100011,
            "JMP 255": 0xB80000FF,
            "ID r12": 0xC6000000,
            "REL 3": 0xC8000003,
            "WAITRDY 2": 0xD0000002,
        }
        for text, word in cases.items():
            with self.subTest(text=text):
                self.assertEqual(assemble(text), [word])

    def test_labels_and_round_trip(self):
        words = assemble("start: LDI r1, 5\nloop: ADDI r1, r1, -1 ; count down\n"
                         "NOP\nNOP\nBNZ r1, loop\nJMP start\n")
        self.assertEqual(words[4] & 0xFF, 1)
        self.assertEqual(words[5] & 0xFF, 0)
        self.assertEqual(disassemble(words[1]), "ADDI r1, r1, -1")

    def test_bad_inputs(self):
        for text in ("FOO r1", "ADD r1, r2", "ADD r1, r2, r16", "ADDI r1, r1, 16384",
                     "SHR r1, r1, 16", "JMP nowhere", "a: NOP\na: NOP", "SEND r1, 2",
                     "\n".join(["NOP"] * 257)):
            with self.subTest(text=text[:20]):
                with self.assertRaises(AsmError):
                    assemble(text)


class Arithmetic(unittest.TestCase):
    def run_one(self, source, regs):
        chip = Chip(num_pe=4)
        for reg, value in regs.items():
            chip.cfg_write(0x8100 + reg, value)
        load(chip, 0, source + "\nNOP\nNOP\nNOP\nHALT\n")
        chip.cfg_write(PE_START, 1)
        chip.settle()
        return chip.elements[0].regs

    def test_operations(self):
        cases = [
            ("ADD r3, r1, r2", {1: 0xFFFF, 2: 2}, 1),
            ("SUB r3, r1, r2", {1: 0, 2: 1}, 0xFFFF),
            ("ADDS r3, r1, r2", {1: 0x7FF0, 2: 0x0100}, 0x7FFF),
            ("ADDS r3, r1, r2", {1: 0x8010, 2: 0xFF00}, 0x8000),
            ("MUL r3, r1, r2, 0", {1: 300, 2: 300}, 0x7FFF),
            ("MUL r3, r1, r2, 8", {1: 0xFF00, 2: 3}, 0xFFFD),
            ("MUL r3, r1, r2, 1", {1: 3, 2: 1}, 2),
            ("MUL r3, r1, r2, 1", {1: 0xFFFD, 2: 1}, 0xFFFF),
            ("MUL r3, r1, r2, 31", {1: 0x8000, 2: 0x8000}, 1),
            ("MUL r3, r1, r2, 31", {1: 0x8000, 2: 0x8001}, 0),
            ("MUL r3, r1, r2, 31", {1: 0x8000, 2: 0x7FFF}, 0),
            ("MUL r3, r1, r2, 30", {1: 0x8000, 2: 0x7FFF}, 0xFFFF),
            ("MUL r3, r1, r2, 0", {1: 0x8000, 2: 0x7FFF}, 0x8000),
            ("MUL r3, r1, r2, 14", {1: 0x8000, 2: 0x8000}, 0x7FFF),
            ("SHR r3, r1, 4", {1: 0x8000}, 0xF800),
            ("SHL r3, r1, 4", {1: 0x0900}, 0x7FFF),
            ("SHL r3, r1, 4", {1: 0xF800}, 0x8000),
            ("CLIP r3, r1, 1000", {1: 0x9000}, 0),
            ("CLIP r3, r1, 1000", {1: 5000}, 1000),
            ("MIN r3, r1, r2", {1: 0xFFFF, 2: 1}, 0xFFFF),
            ("MAX r3, r1, r2", {1: 0xFFFF, 2: 1}, 1),
            ("XOR r3, r1, r2", {1: 0xF0F0, 2: 0xFF00}, 0x0FF0),
        ]
        for source, regs, result in cases:
            with self.subTest(source=source, regs=regs):
                self.assertEqual(self.run_one(source, regs)[3], result)

    def test_multiply_shift_from_low_immediate_bits(self):
        for imm, result in ((0x7FFF, 1), (0x7FE0, 0x7FFF), (0x7FFE, 1)):
            with self.subTest(imm=hex(imm)):
                chip = Chip(num_pe=4)
                chip.cfg_write(0x8101, 0x8000)
                chip.cfg_write(0x8102, 0x8000)
                load(chip, 0, "NOP\nNOP\nNOP\nNOP\nHALT")
                chip.cfg_write(0x8000, encode(OPCODES["MUL"], 3, 1, 2, imm))
                chip.cfg_write(PE_START, 1)
                chip.settle()
                self.assertEqual(chip.elements[0].regs[3], result)

    def test_loop_runs_count_times(self):
        source = ("LDI r1, 0\nLDI r2, 5\nNOP\nNOP\nLOOP r2, body_end\nADDI r1, r1, 1\nNOP\n"
                  "body_end: NOP\nNOP\nNOP\nHALT")
        chip = Chip(num_pe=4)
        load(chip, 0, source)
        chip.cfg_write(PE_START, 1)
        chip.settle()
        self.assertEqual(chip.elements[0].regs[1], 5)

    def test_taken_branch_at_loop_end(self):
        source = ("LDI r2, 4\nLDI r9, 1\nLDI r10, 0\nNOP\nLOOP r2, last\n"
                  "first: ADDI r10, r10, 1\nADDI r9, r9, -1\nNOP\nNOP\nlast: BZ r9, first\n"
                  "NOP\nNOP\nHALT")
        chip = Chip(num_pe=4)
        load(chip, 0, source)
        chip.cfg_write(PE_START, 1)
        chip.settle()
        self.assertEqual(chip.elements[0].regs[10], 4)

    def test_result_rule(self):
        chip = Chip(num_pe=4)
        load(chip, 0, "LDI r1, 1\nADDI r2, r1, 1\nHALT")
        chip.cfg_write(PE_START, 1)
        with self.assertRaises(RuleError):
            chip.settle()


class Addresses(unittest.TestCase):
    def test_sample_steps(self):
        self.assertEqual(next_sample_address(sample_address(1, 5, 2)), sample_address(1, 6, 0))
        self.assertEqual(next_sample_address(sample_address(2, 511, 2)), sample_address(2, 0, 0))
        self.assertEqual(next_sample_address(sample_address(0, 7, 2), 4), sample_address(0, 7, 3))

    def test_afe_formula(self):
        self.assertEqual(afe_sample(0, 0), -256)
        self.assertEqual(afe_sample(2, 4), (1031 * 2 + 37 * 4 + 3001) % 32768 - 256)

    def test_formatter(self):
        self.assertEqual(format_sample(0x8000, 7), 0)
        self.assertEqual(format_sample(0x7FFF, 7), 255)
        self.assertEqual(format_sample(0x7FFF, 0), 255)
        self.assertEqual(format_sample(1000, 2), 250)


class Ring(unittest.TestCase):
    def test_pipelined_exit_and_return(self):
        chip = Chip(num_pe=4)
        load(chip, 0, "LDI r1, 256\nLDI r2, 512\nNOP\nNOP\nSEND r1, 0\nSEND r2, 0\n"
                      "RECV r3\nNOP\nNOP\nSEND r3, 0\nHALT")
        for element in (1, 2):
            load(chip, element, "loop: RECV r1\nNOP\nNOP\nSEND r1, 0\nJMP loop")
        load(chip, 3, "RECV r1\nRECV r2\nNOP\nNOP\nSEND r1, 1\nSEND r2, 0\nRECV r3\nNOP\nNOP\n"
                      "SEND r3, 1\nHALT")
        chip.cfg_write(0x0007, 4)
        chip.cfg_write(PE_START, 0xF)
        chip.settle()
        self.assertEqual(chip.samples, [2, 4])
        self.assertEqual(chip.cfg_read(PE_STATUS) & 0xF, 0x7)
        self.assertEqual(chip.cfg_read(PE_STATUS) >> 12, 0x7)

    def test_soft_reset_marks_the_stream(self):
        chip = Chip(num_pe=4)
        chip.cfg_write(0x000E, 0)
        load(chip, 3, "LDI r1, 9\nNOP\nNOP\nSEND r1, 1\nHALT")
        chip.cfg_write(PE_START, 8)
        chip.settle()
        chip.cfg_write(CTRL, 1)
        self.assertEqual(chip.samples, [9, SOFT_CUT])
        self.assertTrue(chip.elements[3].halted)

    def test_lockstep_rules(self):
        chip = Chip(num_pe=4)
        chip.cfg_write(CTRL, 2)
        self.assertEqual(chip.cfg_read(CTRL), 2)
        load(chip, 0, "LDI r1, 0\nNOP\nNOP\nLD r2, r1, 0\n" + "NOP\n" * 6 + "ADD r3, r2, r2\nHALT")
        chip.cfg_write(PE_START, 0xF)
        with self.assertRaises(RuleError):
            chip.settle()

    def test_lockstep_lanes_and_zero_word(self):
        chip = Chip(num_pe=4)
        words = [0x3000 + (1 << 6) + 7, sample_address(0, 0, 0)] + list(range(100, 108))
        run_packets(chip, words + [0x1000, LB_COMMIT, 1, 0, 0x1000, CTRL, 2, 0])
        self.assertEqual(chip.bank_state[0], READY)
        load(chip, 0, "LDI r1, 4\nNOP\nNOP\nLD r2, r1, 0\n" + "NOP\n" * 7
                      + "SEND r2, 1\nNOP\nNOP\nNOP\nRECV r3\nHALT")
        chip.cfg_write(0x000E, 0)
        chip.cfg_write(PE_START, 0xF)
        chip.settle()
        self.assertEqual(chip.samples, [107])
        self.assertEqual(chip.elements[0].regs[3], 0)
        self.assertEqual(chip.elements[1].regs[3], 104)
        self.assertEqual(chip.cfg_read(PE_STATUS), 0x7777)

    def test_lockstep_word_on_the_link(self):
        chip = Chip(num_pe=4)
        chip.cfg_write(CTRL, 2)
        chip.cfg_write(0x000E, 0)
        load(chip, 0, "LDI r1, 40\nLDI r2, 7\nNOP\nSEND r1, 0\nRECV r2\nNOP\nNOP\nNOP\n"
                      "RECV r3\nHALT")
        chip.strict = False
        chip.cfg_write(PE_START, 0xF)
        chip.settle()
        self.assertEqual([e.regs[2] for e in chip.elements], [7] * 4)
        self.assertEqual([e.regs[3] for e in chip.elements], [40] * 4)
        self.assertEqual(chip.cfg_read(PE_STATUS), 0xFFFF)
        chip.strict = True
        chip.cfg_write(PE_START, 0xF)
        with self.assertRaises(RuleError):
            chip.settle()

    def test_lockstep_leader_alone_under_a_budget(self):
        chip = Chip(num_pe=4)
        chip.cfg_write(CTRL, 2)
        chip.cfg_write(0x8100, 0)
        chip.cfg_write(0x8102, 0)
        load(chip, 0, "LOOP r0, 2\nLD r1, r2, 0\nLD r1, r2, 0")
        chip.lock_budget = 500
        chip.cfg_write(PE_START, 1)
        chip.settle()
        self.assertEqual(chip.lock_count, 500)
        self.assertFalse(chip.elements[0].halted)
        self.assertEqual([e.count for e in chip.elements[1:]], [0, 0, 0])
        chip.cfg_write(PE_HALT, 1)
        chip.lock_budget = None
        chip.settle()
        self.assertEqual(chip.lock_count, 500)

    def test_mode_refused_while_running(self):
        chip = Chip(num_pe=4)
        load(chip, 0, "loop: NOP\nJMP loop")
        chip.cfg_write(PE_START, 1)
        chip.settle()
        chip.cfg_write(CTRL, 2)
        self.assertEqual(chip.cfg_read(CTRL), 0)
        self.assertTrue(chip.cfg_read(IRQ_STATUS) & MODE_REFUSED)
        chip.cfg_write(0x8000, 0)
        self.assertTrue(chip.cfg_read(IRQ_STATUS) & UCODE_REFUSED)


class HostPackets(unittest.TestCase):
    def test_strip_discard_and_resync(self):
        chip = Chip(num_pe=4)
        run_packets(chip, [0x3000 + 2, sample_address(1, 0, 0), 1, 2, 3])
        self.assertEqual(chip.bank_state[1], HOST_FILL)
        run_packets(chip, [0x1000, LB_COMMIT, 2, 0])
        run_packets(chip, [0x3000 + 9, sample_address(1, 0, 0), 4, 5])
        run_packets(chip, [0xFFFF] * 65 + [0x2000, 0x0006])
        self.assertEqual(chip.reads[-1], (0x0006, 10))
        self.assertEqual(chip.bank_read(sample_address(1, 0, 0)), 1)

    def test_strip_header_with_q_above_one(self):
        chip = Chip(num_pe=4)
        address = sample_address(1, 0, 0)
        for header in (0x3080, 0x30BF, 0x30C0, 0x30FF):
            with self.subTest(header=hex(header)):
                chip.cfg_write(IRQ_STATUS, HOST_ERROR)
                run_packets(chip, [header, 0x3000, address, header])
                self.assertEqual(chip.bank_read(address), header)
                self.assertTrue(chip.cfg_read(IRQ_STATUS) & HOST_ERROR)
                address = next_sample_address(address)
        self.assertEqual(chip.bank_state, [FREE, HOST_FILL, FREE, FREE])

    def test_words_after_a_bad_header_are_headers(self):
        chip = Chip(num_pe=4)
        run_packets(chip, [0x30C2, sample_address(2, 0, 0), FMT_SHIFT, 3, 0])
        self.assertEqual(chip.cfg_read(FMT_SHIFT), 3)
        self.assertEqual(chip.bank_state[2], FREE)
        run_packets(chip, [0x3083, 0x0800, 0x2000, FMT_SHIFT, 0x3000, 0x0801] + [0xFFFF] * 65)
        self.assertEqual(chip.reads, [(FMT_SHIFT, 3)])
        self.assertEqual(chip.bank_read(0x0801), 0xFFFF)
        self.assertIsNone(chip.parser_state)
        self.assertEqual(chip.cfg_read(DISCARD_COUNT), 0)

    def test_status_after_reset(self):
        chip = Chip(num_pe=6)
        self.assertEqual(chip.cfg_read(STATUS), 0x0F00)
        self.assertEqual(chip.cfg_read(PE_STATUS), 0x777777)
        self.assertEqual(chip.bank_state, [FREE] * 4)


if __name__ == "__main__":
    unittest.main(verbosity=2)
