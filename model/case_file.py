# ===========================================================================
# case_file.py: command words of a PRD case file
# ===========================================================================

import copy

from prd_model import (ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_CTRL, ADDR_IRQ_STATUS,
                       ADDR_LANE, ADDR_LAST, ADDR_RANK, ADDR_STATE, TERM_DELAY, Core, Inputs,
                       Registers, registers_from_setup)

END = 0
STEP = 1
APB_WRITE = 2
APB_READ = 3
WAIT_CONFIG = 4
IDLE = 5
APB_RESET = 6
RESET = 7
RESET_WAIT = 8
APB_EITHER = 9

DRAIN_STEPS = 40
STATUS_SETTLE = 200
WAIT_TIMEOUT = 4000

# Shortest apb_clk period of any run, in core_clk cycles
APB_PERIOD_MIN = 4.99

STATUS_REGISTERS = (ADDR_STATE, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_LAST,
                    ADDR_LANE, ADDR_RANK, ADDR_IRQ_STATUS)


def input_bits(inputs):
    return (inputs.valid << 55 | (inputs.i & 0xFFF) << 43 | (inputs.q & 0xFFF) << 31
            | inputs.ant << 30 | inputs.dmrs << 29 | inputs.sym_end << 28
            | inputs.rep_end << 27 | inputs.occ_start << 26 | inputs.occ_end << 25
            | (inputs.cell & 3) << 23 | (inputs.tag & 0xFF) << 15 | (inputs.slot & 0x1F) << 10
            | inputs.crc_valid << 9 | inputs.crc_pass << 8 | (inputs.crc_tag & 0xFF))


def output_bits(outputs):
    return (outputs.sym_valid << 116 | outputs.sym_i << 100 | outputs.sym_q << 84
            | outputs.sym_index << 74 | outputs.sym_tag << 66 | outputs.sym_last << 65
            | outputs.term_valid << 64 | outputs.term_tag << 56)


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.core = Core()
        self.registers = Registers(self.core)
        self.words = []
        self.quiet_steps = DRAIN_STEPS
        self.outputs = []
        self.held = None
        self.alternate = None

    @property
    def cycles(self):
        return self.core.cycle

    # ---- Stream ---------------------------------------------------------

    def step(self, inputs=None):
        inputs = inputs or Inputs()
        outputs = self.core.step(inputs)
        if self.alternate is not None:
            assert self.alternate.step(inputs) == outputs, f"{self.name}: outcomes part"
        self.registers.update_irq()
        self.outputs.append(outputs)
        word = STEP << 124 | inputs.core_reset << 121 | int(outputs.judged) << 120
        self.words.append(word | output_bits(outputs) | input_bits(inputs))
        active = inputs.valid or inputs.crc_valid or inputs.core_reset
        self.quiet_steps = 0 if active else self.quiet_steps + 1
        return outputs

    def stream(self, inputs_list):
        for inputs in inputs_list:
            self.step(inputs)

    def core_reset(self, cycles=8):
        for _ in range(cycles):
            self.step(Inputs(core_reset=1))

    def drain(self, steps=DRAIN_STEPS):
        while self.quiet_steps < steps:
            self.step()

    def idle(self, cycles):
        """IDLE command where the model keeps every output low, else idle STEPs."""
        self.drain()
        probe = [self.core.step(Inputs()) for _ in range(cycles)]
        assert all(out.judged and not out.sym_valid and not out.term_valid for out in probe)
        self.quiet_steps += cycles
        self.words.append(IDLE << 124 | cycles)

    # ---- APB --------------------------------------------------------------

    def check_quiet(self):
        assert self.quiet_steps >= DRAIN_STEPS, f"{self.name}: APB command before drain"
        assert not self.core.outputs
        assert self.held is None, f"{self.name}: APB command in an overlapped reset"

    def apb_write(self, address, data):
        self.check_quiet()
        error = self.registers.write(address, data)
        self.words.append(APB_WRITE << 124 | error << 44 | address << 32 | data)

    def apb_read(self, address, mask=None):
        self.check_quiet()
        data, model_mask, error = self.registers.read(address)
        if mask is not None:
            model_mask &= mask
        data &= model_mask
        self.words.append(APB_READ << 124 | model_mask << 64 | error << 44 | address << 32 | data)

    def commit(self):
        self.apb_write(ADDR_CTRL, 1)

    def wait_config(self):
        self.check_quiet()
        self.registers.wait_config()
        self.words.append(WAIT_CONFIG << 124 | WAIT_TIMEOUT)

    def apb_reset(self, cycles=8):
        self.check_quiet()
        self.registers.reset()
        self.words.append(APB_RESET << 124 | cycles)

    def reset(self, core_edges=8, apb_edges=8, delay=0, read_id=True):
        """Resets falling in one instant, delay core_clk cycles after the last command."""
        self.check_quiet()
        if core_edges:
            self.core.reset_idle()
        if apb_edges:
            self.registers.reset()
        self.words.append(RESET << 124 | int(not read_id) << 49 | delay << 32
                          | apb_edges << 16 | core_edges)

    def reset_overlapped(self, core_edges=0, apb_edges=8, delay=0):
        """Resets falling delay core_clk cycles after the next apb_clk edge, while
        the following commands run on until reset_wait."""
        assert self.held is None
        self.held = (core_edges, apb_edges, delay, self.cycles)
        self.words.append(RESET << 124 | 1 << 48 | delay << 32 | apb_edges << 16 | core_edges)

    def apb_write_in_reset(self, address, data):
        """The APB write that an overlapped reset meets, right after it."""
        assert self.held is not None and self.words[-1] >> 124 == RESET
        assert self.quiet_steps >= DRAIN_STEPS and not self.core.outputs
        error = self.registers.write(address, data)
        self.words.append(APB_WRITE << 124 | error << 44 | address << 32 | data)

    def reset_wait(self):
        core_edges, apb_edges, delay, start = self.held
        stepped = self.cycles - start
        if core_edges:
            assert stepped == 0, f"{self.name}: STEP in an overlapped core reset"
            self.core.reset_idle()
        if stepped:
            assert stepped < delay + (apb_edges - 1) * APB_PERIOD_MIN - 1, \
                f"{self.name}: the stream outlasts the APB reset"
            assert self.quiet_steps > TERM_DELAY and not self.core.outputs
        if apb_edges:
            self.registers.reset()
        self.held = None
        self.words.append(RESET_WAIT << 124)
        self.quiet_steps = max(self.quiet_steps, DRAIN_STEPS)

    def apb_read_either(self, address, first, restart=True):
        """A read that returns first, or the model's value from then on."""
        self.check_quiet()
        data, mask, error = self.registers.read(address)
        self.words.append(APB_EITHER << 124 | int(restart) << 109 | error << 108 | address << 96
                          | mask << 64 | (data & mask) << 32 | (first & mask))

    # ---- Outcomes of a race -----------------------------------------------

    def fork(self):
        """A second core that takes the other outcome and must give the same stream."""
        self.alternate = copy.deepcopy(self.core)
        return self.alternate

    def alternate_read(self, address):
        view = copy.copy(self.registers)
        view.core = self.alternate
        data, mask, _ = view.read(address)
        return data & mask

    def join(self):
        assert self.alternate.status == self.core.status
        assert self.alternate.pending_setup == self.core.pending_setup
        self.alternate = None

    def program(self, setup):
        for address, value in registers_from_setup(setup).items():
            self.apb_write(address, value)
        self.commit()
        self.wait_config()

    def check_status(self, registers=STATUS_REGISTERS):
        self.idle(STATUS_SETTLE)
        for address in registers:
            self.apb_read(address)

    # ---- File ---------------------------------------------------------------

    def write(self, directory):
        self.check_quiet()
        self.words.append(END << 124)
        path = directory / f"{self.name}.hex"
        lines = [f"// {self.name}.hex: {self.title}",
                 "// Generated by model/gen_cases.py, do not edit."]
        lines.extend(f"{word:032x}" for word in self.words)
        path.write_text("\n".join(lines) + "\n")
        return path
