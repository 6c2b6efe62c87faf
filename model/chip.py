"""Rodingite-IPU reference model"""

from isa import decode

FREE, HOST_FILL, AFE_FILL, READY = 0, 1, 2, 3

SAMPLE_DROP = 1 << 0
STRIP_DISCARD = 1 << 1
UCODE_REFUSED = 1 << 2
MODE_REFUSED = 1 << 3
HOST_ERROR = 1 << 4
PE_ERROR = 1 << 5
LINE_DONE = 1 << 6

ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
IRQ_STATUS = 0x0003
IRQ_ENABLE = 0x0004
DROP_COUNT = 0x0005
DISCARD_COUNT = 0x0006
LINE_WIDTH = 0x0007
LINE_PERIOD = 0x0008
LINE_MAXWAIT = 0x0009
AFE_CTRL = 0x000A
LB_USERS = 0x000B
LB_COMMIT = 0x000C
LB_FREE = 0x000D
FMT_SHIFT = 0x000E
PE_STATUS = 0x000F
PE_START = 0x0010
PE_HALT = 0x0011

HDR_WRITE = 0x1000
HDR_READ = 0x2000
HDR_STRIP = 0x3000
HDR_RESYNC = 0xFFFF

# Entry of the sample stream where a soft reset empties the formatter's FIFO
SOFT_CUT = "soft reset"


class RuleError(Exception):
    """A test program broke a program rule."""


class ModelError(Exception):
    """The model was driven outside what it can predict."""


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def sample_address(bank, word, lane):
    return (bank & 3) << 11 | (word & 0x1FF) << 2 | (lane & 3)


def next_sample_address(address, lanes=3):
    bank = (address >> 11) & 3
    word = (address >> 2) & 0x1FF
    lane = (address & 3) + 1
    if lane >= lanes:
        lane = 0
        word = (word + 1) & 0x1FF
    return sample_address(bank, word, lane)


def afe_sample(line, index):
    channel = index % 3
    return ((1031 * line + 37 * index + 3001 * channel) % 32768) - 256


def format_sample(word, shift):
    return max(0, min(255, s16(word) >> shift))


class Word:
    __slots__ = ("data", "exit", "sent_at")

    def __init__(self, data, exit_bit, sent_at):
        self.data = data & 0xFFFF
        self.exit = exit_bit
        self.sent_at = sent_at


class Element:
    def __init__(self, chip, index):
        self.chip = chip
        self.index = index
        self.ucode = [0] * 256
        self.reset()

    def reset(self):
        self.regs = [None] * 16
        self.ready_at = [0] * 16
        self.load_until = [0] * 16
        self.pc = 0
        self.loop = None
        self.halted = True
        self.error = False
        self.count = 0

    # register access with the program rules
    def read(self, reg):
        if self.regs[reg] is None:
            raise RuleError(f"element {self.index} pc {self.pc}: r{reg} read before written")
        if self.count < self.ready_at[reg]:
            raise RuleError(f"element {self.index} pc {self.pc}: r{reg} read "
                            f"{self.count - self.ready_at[reg]} instructions early")
        return self.regs[reg]

    def write(self, reg, value, delay=3):
        if self.count < self.load_until[reg]:
            raise RuleError(f"element {self.index} pc {self.pc}: r{reg} written under a lockstep load")
        self.regs[reg] = value & 0xFFFF
        self.ready_at[reg] = self.count + delay

    def status(self):
        return (int(self.halted) | int(self.chip.drained(self.index)) << 1
                | 1 << 2 | int(self.error) << 3)


class Chip:
    def __init__(self, num_pe=6):
        self.num_pe = num_pe
        self.elements = [Element(self, k) for k in range(num_pe)]
        self.bank_data = [[[0] * 4 for _ in range(512)] for _ in range(4)]
        self.afe_lines = 0
        self.afe_budget = None
        self.lock_budget = None
        self.samples = []
        self.reads = []
        self.instructions = 0
        self.strict = True
        self.lock_count = 0
        self.power_reset()

    # resets
    def power_reset(self):
        self.lock_mode = False
        self.scan = False
        self.irq_status = 0
        self.irq_enable = 0
        self.drop_samples = 0
        self.drop_lines = 0
        self.discard = 0
        self.line_width = 512
        self.line_period = 0
        self.line_maxwait = 0
        self.afe_ctrl = 7
        self.lb_users = (1 << self.num_pe) - 1
        self.fmt_shift = 7
        self.parser_state = None
        self.parser_words = []
        self.soft_reset()

    def soft_reset(self):
        for element in self.elements:
            element.reset()
        self.inq = [[] for _ in range(self.num_pe)]
        self.bank_state = [FREE] * 4
        self.released = [set() for _ in range(4)]
        self.line_count = 0

    # ring
    def target(self, index):
        return (index + 1) % self.num_pe

    def drained(self, index):
        return not self.inq[index] and len(self.inq[self.target(index)]) <= 2

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # line buffers
    def bank_read(self, address):
        return self.bank_data[(address >> 11) & 3][(address >> 2) & 0x1FF][address & 3]

    def bank_write(self, address, value):
        self.bank_data[(address >> 11) & 3][(address >> 2) & 0x1FF][address & 3] = value & 0xFFFF

    def release(self, index, bank):
        if self.bank_state[bank] != READY or not self.lb_users >> index & 1:
            return
        self.released[bank].add(index)
        users = {k for k in range(self.num_pe) if self.lb_users >> k & 1}
        if users <= self.released[bank]:
            self.bank_state[bank] = FREE
            self.released[bank] = set()

    def afe_step(self):
        if not self.scan:
            return False
        if self.afe_budget is not None and self.afe_lines >= self.afe_budget:
            return False
        bank = self.line_count % 4
        if self.bank_state[bank] != FREE:
            return False
        width = self.line_width if self.line_width else 512
        for index in range(3 * width):
            address = sample_address(bank, index // 3, index % 3)
            self.bank_write(address, afe_sample(self.afe_lines, index))
        self.afe_lines += 1
        self.line_count = (self.line_count + 1) & 0xFFF
        self.bank_state[bank] = READY
        self.released[bank] = set()
        self.irq_status |= LINE_DONE
        return True

    # execution
    def emit(self, word):
        self.samples.append(format_sample(word, self.fmt_shift))

    def step_pipelined(self, element):
        """Run one instruction. Returns None when blocked, else True when it touched shared state."""
        word = element.ucode[element.pc]
        fields = decode(word)
        op = fields["op"]
        shared = False
        target = self.target(element.index)
        if op == 0x10 and not self.inq[element.index]:
            return None
        if op == 0x11:
            exit_bit = fields["imm"] & 1
            leaves = exit_bit and element.index == self.num_pe - 1
            if not leaves and len(self.inq[target]) >= 3:
                return None
        if op == 0x1A and self.bank_state[fields["imm"] & 3] != READY:
            return None
        if op in (0x10, 0x11, 0x19, 0x1A, 0x01, 0x12):
            shared = True
        self.execute(element, fields, lockstep=False)
        return shared

    def execute(self, element, fields, lockstep, branch_from=None, lock_address=None, leader=True):
        op = fields["op"]
        rd, ra, rb = fields["rd"], fields["ra"], fields["rb"]
        imm = fields["imm"]
        pc = element.pc
        next_pc = (pc + 1) & 0xFF
        taken = None
        if op == 0x00:
            pass
        elif op == 0x01:
            element.halted = True
        elif op == 0x02:
            element.write(rd, fields["imm16"])
        elif op in (0x03, 0x04, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0E, 0x0F):
            a = element.read(ra)
            b = element.read(rb)
            if op == 0x03:
                result = a + b
            elif op == 0x04:
                result = a - b
            elif op == 0x06:
                result = a & b
            elif op == 0x07:
                result = a | b
            elif op == 0x08:
                result = a ^ b
            elif op == 0x09:
                result = sat16(s16(a) + s16(b))
            elif op == 0x0A:
                shift = imm & 0x1F
                product = s16(a) * s16(b)
                rounding = 1 << (shift - 1) if shift else 0
                result = sat16((product + rounding) >> shift)
            elif op == 0x0E:
                result = min(s16(a), s16(b))
            else:
                result = max(s16(a), s16(b))
            element.write(rd, result)
        elif op == 0x05:
            simm = imm - 0x8000 if imm & 0x4000 else imm
            element.write(rd, element.read(ra) + simm)
        elif op == 0x0B:
            element.write(rd, s16(element.read(ra)) >> (imm & 0xF))
        elif op == 0x0C:
            element.write(rd, sat16(s16(element.read(ra)) << (imm & 0xF)))
        elif op == 0x0D:
            element.write(rd, min(max(s16(element.read(ra)), 0), imm))
        elif op == 0x10:
            queue = self.inq[element.index]
            # A word sent by the previous lockstep instruction is still on the link, because
            # the receiver registers it first, so a RECV in that cycle finds the FIFO empty.
            if lockstep and queue and queue[0].sent_at + 1 >= self.lock_count:
                queue = []
            if not queue and not self.strict:
                element.error = True
                self.irq_status |= PE_ERROR
            elif not queue:
                raise RuleError(f"element {element.index} pc {pc}: lockstep RECV on an empty FIFO")
            else:
                self.receive(element, rd, lockstep)
        elif op == 0x11:

            value = element.read(ra)
            exit_bit = imm & 1
            last = element.index == self.num_pe - 1
            if exit_bit and last:
                self.emit(value)
                if lockstep:
                    self.inq[0].append(Word(0, 0, self.lock_count))
            else:
                queue = self.inq[self.target(element.index)]
                word = Word(value, exit_bit, self.lock_count if lockstep else 0)
                if lockstep and len(queue) >= 3 and self.strict:
                    raise RuleError(f"element {element.index} pc {pc}: lockstep SEND over an untaken word")
                if lockstep and len(queue) >= 3:
                    queue[2] = word
                    element.error = True
                    self.irq_status |= PE_ERROR
                else:
                    queue.append(word)
        elif op == 0x12:
            address = element.read(ra)
            if lockstep:
                lane = ((lock_address & 3) + element.index) % 4
                sample = self.bank_read((lock_address & 0x1FFC) | lane)
            else:
                sample = self.bank_read(address)
            if imm & 1:
                if ra == rd:
                    raise ModelError(f"element {element.index} pc {pc}: LD with rd == ra and step")
                element.write(ra, next_sample_address(address & 0x1FFF))
            # Responses return in order, so a lockstep load may name the destination of one
            # still outstanding.
            if lockstep:
                element.load_until[rd] = 0
            element.write(rd, sample, delay=8 if lockstep else 1)
            if lockstep:
                element.load_until[rd] = element.count + 8
        elif op == 0x13:
            element.loop = [next_pc, imm & 0xFF, element.read(ra)]
        elif op in (0x14, 0x15, 0x16):
            if branch_from is None:
                value = s16(element.read(ra))
            else:
                element.read(ra)
                value = branch_from
            if op == 0x14:
                taken = value == 0
            elif op == 0x15:
                taken = value != 0
            else:
                taken = value < 0
        elif op == 0x17:
            taken = True
        elif op == 0x18:
            element.write(rd, element.index)
        elif op == 0x19:
            self.release(element.index, imm & 3)
        elif op == 0x1A:
            pass
        else:
            element.error = True
            self.irq_status |= PE_ERROR

        # Reaching the end address counts a pass even when a taken branch there picks the
        # next fetch.
        if not leader:
            pass
        elif element.loop is not None and pc == element.loop[1] and op != 0x13:
            if element.loop[2] != 1:
                next_pc = element.loop[0]
                if element.loop[2] != 0:
                    element.loop[2] -= 1
        if leader and taken:
            next_pc = imm & 0xFF
        element.pc = next_pc
        element.count += 1
        self.instructions += 1
        return taken

    def receive(self, element, rd, lockstep):
        word = self.inq[element.index][0]
        if lockstep and self.lock_count < word.sent_at + 4:
            raise RuleError(f"element {element.index} pc {element.pc}: RECV less than four after its SEND")
        self.inq[element.index].pop(0)
        element.write(rd, word.data)

    def step_lockstep(self):
        leader = self.elements[0]
        if leader.halted:
            return None
        if self.lock_budget is not None and self.lock_count >= self.lock_budget:
            return None
        fields = decode(leader.ucode[leader.pc])
        op = fields["op"]
        if op == 0x1A and self.bank_state[fields["imm"] & 3] != READY:
            return None
        condition = None
        if op in (0x14, 0x15, 0x16):
            condition = s16(leader.read(fields["ra"]))
        lock_address = None
        if op == 0x12:
            lock_address = leader.read(fields["ra"])
        pc = leader.pc
        # An element that was not started ignores the broadcast.
        for element in self.elements:
            if element.halted and element is not leader:
                continue
            element.pc = pc
            self.execute(element, fields, lockstep=True, branch_from=condition,
                         lock_address=lock_address, leader=element is leader)
        self.lock_count += 1
        return True

    def settle(self, budget=20000, limit=3000000):
        start = self.instructions
        while True:
            progress = False
            if self.lock_mode:
                steps = 0
                while steps < budget and self.step_lockstep():
                    steps += 1
                progress = steps > 0
            else:
                for element in self.elements:
                    steps = 0
                    shared = False
                    while not element.halted and steps < budget:
                        result = self.step_pipelined(element)
                        if result is None:
                            break
                        shared = shared or result
                        steps += 1
                    progress = progress or shared
            progress = self.afe_step() or progress
            if self.instructions - start > limit:
                raise ModelError("the model ran past its instruction limit")
            if not progress:
                return

    # configuration
    def cfg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            want_lock = bool(data & 2)
            if want_lock != self.lock_mode:
                if all(e.halted and self.drained(e.index) for e in self.elements):
                    self.lock_mode = want_lock
                else:
                    self.irq_status |= MODE_REFUSED
            self.scan = bool(data & 4)
            if data & 1:
                self.soft_reset()
                self.samples.append(SOFT_CUT)
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0x7F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x7F
        elif address == DROP_COUNT:
            self.drop_samples = 0
            self.drop_lines = 0
        elif address == DISCARD_COUNT:
            self.discard = 0
        elif address == LINE_WIDTH:
            self.line_width = data & 0x3FF
        elif address == LINE_PERIOD:
            self.line_period = data & 0xFFFF
        elif address == LINE_MAXWAIT:
            self.line_maxwait = data & 0xFFFF
        elif address == AFE_CTRL:
            self.afe_ctrl = data & 7
        elif address == LB_USERS:
            self.lb_users = data & ((1 << self.num_pe) - 1)
        elif address == LB_COMMIT:
            for bank in range(4):
                if data >> bank & 1 and self.bank_state[bank] == HOST_FILL:
                    self.bank_state[bank] = READY
                    self.released[bank] = set()
        elif address == LB_FREE:
            for bank in range(4):
                if data >> bank & 1:
                    self.bank_state[bank] = FREE
                    self.released[bank] = set()
        elif address == FMT_SHIFT:
            self.fmt_shift = data & 0xF
        elif address == PE_START:
            members = self.members(data & 0x7F)
            for element in members:
                if element.halted:
                    element.halted = False
                    element.error = False
                    element.loop = None
                    element.pc = (data >> 8) & 0xFF
        elif address == PE_HALT:
            for element in self.members(data & 0x7F):
                element.halted = True
        elif 0x8000 <= address <= 0x9FFF:
            index = (address >> 10) & 7
            offset = address & 0x3FF
            targets = self.elements if index == 7 else self.elements[index:index + 1]
            for element in targets:
                if offset > 0x10F:
                    continue
                if not element.halted:
                    self.irq_status |= UCODE_REFUSED
                    continue
                if offset <= 0xFF:
                    element.ucode[offset] = data
                else:
                    element.regs[offset & 0xF] = data & 0xFFFF
                    element.ready_at[offset & 0xF] = 0
                    element.load_until[offset & 0xF] = 0

    def members(self, mask):
        return [e for e in self.elements if mask >> e.index & 1]

    def cfg_read(self, address):
        if address == ID:
            return 0x52490300 | self.num_pe
        if address == CTRL:
            return int(self.lock_mode) << 1 | int(self.scan) << 2
        if address == STATUS:
            states = sum(state << (2 * bank) for bank, state in enumerate(self.bank_state))
            free = sum(1 << bank for bank, state in enumerate(self.bank_state) if state == FREE)
            return states | free << 8 | (self.line_count & 0xFFF) << 16
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == DROP_COUNT:
            return min(self.drop_samples, 0xFFFF) | min(self.drop_lines, 0xFFFF) << 16
        if address == DISCARD_COUNT:
            return min(self.discard, 0xFFFF)
        if address == LINE_WIDTH:
            return self.line_width
        if address == LINE_PERIOD:
            return self.line_period
        if address == LINE_MAXWAIT:
            return self.line_maxwait
        if address == AFE_CTRL:
            return self.afe_ctrl
        if address == LB_USERS:
            return self.lb_users
        if address == FMT_SHIFT:
            return self.fmt_shift
        if address == PE_STATUS:
            return sum(e.status() << (4 * e.index) for e in self.elements)
        return 0

    # host packets
    def host_word(self, word):
        """Feed one host word to the packet parser. Returns the packet it completed, if any."""
        word &= 0xFFFF
        if self.parser_state is None:
            if word == HDR_WRITE:
                self.parser_state = ("write", 3)
            elif word == HDR_READ:
                self.parser_state = ("read", 1)
            elif word & 0xFF00 == HDR_STRIP and (word >> 6) & 3 < 2:
                self.parser_state = ("strip", 2 + (word & 0x3F), (word >> 6) & 3)
            elif word == HDR_RESYNC:
                return ("resync",)
            else:
                self.irq_status |= HOST_ERROR
                return ("error", word)
            self.parser_words = []
            return None
        self.parser_words.append(word)
        kind = self.parser_state[0]
        payload = self.parser_words
        if kind == "strip" and len(payload) == 1:
            self.strip_bank = (word >> 11) & 3
            self.strip_address = word & 0x1FFF
            state = self.bank_state[self.strip_bank]
            self.strip_keep = state in (FREE, HOST_FILL)
            if state == FREE:
                self.bank_state[self.strip_bank] = HOST_FILL
        elif kind == "strip":
            if self.strip_keep:
                self.bank_write(self.strip_address, word)
                lanes = 4 if self.parser_state[2] else 3
                self.strip_address = next_sample_address(self.strip_address, lanes)
            else:
                self.discard += 1
                self.irq_status |= STRIP_DISCARD
        if len(payload) < self.parser_state[1]:
            return None
        self.parser_state = None
        if kind == "write":
            address = payload[0]
            data = payload[1] | payload[2] << 16
            self.cfg_write(address, data)
            return ("write", address, data)
        if kind == "read":
            data = self.cfg_read(payload[0])
            self.reads.append((payload[0], data))
            return ("read", payload[0], data)
        return ("strip",)
