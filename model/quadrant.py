# Quadrant partition reference model
#
#   model = Quadrant()
#   model.sine_memory[:] = default_sine_table()
#   outputs = model.step({"sample": 100, "slot": 0, "sample_valid": 1})
#   outputs["error"], outputs["readout_valid"], ...
#
# Inputs left out of the dictionary keep the value of the previous step (reset low is rst_n = 0).
# Every port value is the unsigned integer of its bits. step() returns the outputs after the edge.

import math

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK54 = (1 << 54) - 1
MASK64 = (1 << 64) - 1
MASK102 = (1 << 102) - 1

INPUT_PORTS = (
    "rst_n", "sample", "slot", "sample_valid", "readout_strobe", "ratio_code",
    "cfg_write", "cfg_read", "cfg_addr", "cfg_wdata",
)

OUTPUT_PORTS = (
    "error", "beat_valid", "beat_run", "phase", "readout_data", "readout_valid",
    "cfg_done", "cfg_error", "status",
)

CONTROL = 0x000
BEAT_CENTRE_LO = 0x001
BEAT_CENTRE_HI = 0x002
PILOT_CENTRE_LO = 0x003
PILOT_CENTRE_HI = 0x004
BEAT_GAINS = 0x005
PILOT_GAINS = 0x006
CODE_FREQ = 0x007
STATUS = 0x008
SINE_TABLE = 0x100
CODE_MEMORY = 0x200


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def default_sine_table():
    words = []
    for address in range(256):
        angle = (address + 0.5) * math.pi / 512
        sine = round(32767 * math.sin(angle)) & MASK16
        cosine = round(32767 * math.cos(angle)) & MASK16
        words.append((sine << 16) | cosine)
    return words


def gains_word(lpf_shift, err_shift, kp_shift, ki_shift):
    return (lpf_shift & 0xF) | (err_shift & 0xF) << 8 | (kp_shift & 0x3F) << 16 | (ki_shift & 0x3F) << 24


def frequency_word(frequency_hz, sample_rate_hz=68e6):
    return round(frequency_hz / sample_rate_hz * (1 << 54)) & MASK54


class Quadrant:

    def __init__(self):
        self.sine_memory = [0] * 256
        self.code_memory = [0] * 256
        self.sine_read_data = 0
        self.code_read_data = 0
        self.inputs = {name: 0 for name in INPUT_PORTS}
        self.inputs["rst_n"] = 1
        self.reset()

    def reset(self):
        # Input registers
        self.sample_reg = 0
        self.slot_reg = 0
        self.valid_reg = 0
        self.strobe_reg = 0
        self.ratio_reg = 0
        self.request_write = 0
        self.request_read = 0
        self.request_address = 0
        self.request_data = 0

        # Context and run flag of stages 4 to 9 and 4 to 7
        self.context = {stage: 0 for stage in range(4, 10)}
        self.run = {stage: 0 for stage in range(4, 8)}
        self.despread_hold = 0
        self.beat_valid = 0

        # Configuration
        self.run_bit = [0, 0]
        self.centre_low = [0, 0]
        self.centre_high = [0, 0]
        self.centre_hold = [0, 0]
        self.gains = [0, 0]
        self.code_frequency = 0
        self.pending_valid = 0
        self.pending_error = 0
        self.pending_sine = 0
        self.pending_code = 0
        self.loaded_valid = 0
        self.loaded_error = 0
        self.loaded_sine = 0
        self.loaded_code = 0
        self.response_ready = 0
        self.response_error = 0
        self.response_data = 0

        # Loop, stages 1 to 10
        self.quadrant_latched = 0
        self.quadrant_word = 0
        self.table_word = 0
        self.sine = 0
        self.cosine = 0
        self.product_low = 0
        self.product_high = 0
        self.product = 0
        self.in_phase_low = 0
        self.in_phase_high = 0
        self.in_phase_product = 0
        self.filtered = 0
        self.filtered_other = 0
        self.in_phase_filtered = 0
        self.in_phase_filtered_other = 0
        self.error = 0
        self.saturated = 0
        self.level = 0
        self.proportional = 0
        self.integral = 0
        self.integral_other = 0
        self.frequency = 0
        self.phase_accumulator = 0
        self.phase_other = 0
        self.phase_word = 0

        # Lock detect
        self.count = [0, 0]
        self.saturation = [0, 0]
        self.status = 0

        # Despreader
        self.code_phase = 0
        self.window = [0, 0, 0]
        self.window_base = 0
        self.refresh_slot = 0
        self.fetch_pending = 0
        self.inflight = 0
        self.inflight_slot = 0
        self.landing = 0
        self.landing_slot = 0
        self.code_data = 0
        self.accumulator = [0, 0, 0]
        self.correlation = [0, 0, 0]

        # CIC
        self.integrator = [0, 0, 0]
        self.integrator_other = [0, 0, 0]
        self.ratio = 0
        self.comb_clear = 0
        self.comb_work = 0
        self.comb_delay = [0] * 6
        self.readout = [0, 0]

        # Readout port
        self.step_count = 0
        self.response_waiting = 0
        self.readout_data = 0
        self.readout_valid = 0
        self.cfg_done = 0
        self.cfg_error = 0

    def outputs(self):
        return {
            "error": self.error & MASK16,
            "beat_valid": self.beat_valid,
            "beat_run": self.run[7],
            "phase": self.phase_word,
            "readout_data": self.readout_data,
            "readout_valid": self.readout_valid,
            "cfg_done": self.cfg_done,
            "cfg_error": self.cfg_error,
            "status": self.status,
        }

    def step(self, inputs=None):
        if inputs:
            self.inputs.update(inputs)
        pins = self.inputs
        if not pins["rst_n"]:
            self.reset()

        beat_running = self.run_bit[0] & self.valid_reg
        pilot_running = self.run_bit[1] & self.valid_reg
        running = (beat_running, pilot_running)
        context = self.context

        # Decode the configuration request
        address = self.request_address
        request = self.request_write | self.request_read
        register_space = address <= STATUS
        sine_space = address >> 8 == 1
        code_space = address >> 8 == 2
        refused = not (register_space or sine_space or code_space) or (sine_space and (self.run_bit[0] or self.run_bit[1]))
        sine_access = request and sine_space and not refused
        sine_write = sine_access and self.request_write
        code_access = request and code_space
        code_write = code_access and self.request_write
        clear_sticky = self.request_write and address == STATUS

        # Sine table port
        if sine_access:
            table_address = address & 0xFF
        else:
            table_address = (self.phase_accumulator >> 44) & 0xFF
        sine_read_data = self.sine_read_data
        if sine_write:
            self.sine_memory[table_address] = self.request_data
        else:
            sine_read_data = self.sine_memory[table_address]

        # Code memory port, enabled by the run flag of the beat sample at stage 5
        enabled = self.despread_hold if context[5] else self.run[5]
        fetch_request = self.fetch_pending if enabled else 1
        fetch_slot = 2 if enabled else self.refresh_slot
        fetch_address = (self.window_base + fetch_slot - 1) & 0xFF
        fetch_granted = fetch_request and not code_access
        code_address = address & 0xFF if code_access else fetch_address
        code_read_data = self.code_read_data
        if code_access or fetch_request:
            if code_write:
                self.code_memory[code_address] = self.request_data & MASK16
            else:
                code_read_data = self.code_memory[code_address]

        # Stages 1 to 3
        quadrant_latched = (self.phase_accumulator >> 52) & 3
        quadrant_word = self.quadrant_latched
        table_word = self.sine_read_data
        table_sine = signed(self.table_word >> 16, 16)
        table_cosine = signed(self.table_word, 16)
        negated_sine = 32767 if table_sine == -32768 else -table_sine
        negated_cosine = 32767 if table_cosine == -32768 else -table_cosine
        sine, cosine = (
            (table_sine, table_cosine),
            (table_cosine, negated_sine),
            (negated_sine, negated_cosine),
            (negated_cosine, table_sine),
        )[self.quadrant_word]

        # Stages 4 and 5
        sample = signed(self.sample_reg, 14)
        product_low = sample * (self.sine & 0xFF)
        product_high = sample * (self.sine >> 8)
        product = signed((self.product_high << 8) + self.product_low, 30)
        in_phase_low = sample * (self.cosine & 0xFF)
        in_phase_high = sample * (self.cosine >> 8)
        in_phase_product = signed((self.in_phase_high << 8) + self.in_phase_low, 30)

        # Stage 6
        lpf_shift = self.gains[context[5]] & 0xF
        difference = signed(self.product - self.filtered_other, 32)
        filtered = signed(self.filtered_other + (difference >> lpf_shift), 32)
        in_phase_difference = signed(self.in_phase_product - self.in_phase_filtered_other, 32)
        in_phase_filtered = signed(self.in_phase_filtered_other + (in_phase_difference >> lpf_shift), 32)

        # Stage 7
        err_shift = (self.gains[context[6]] >> 8) & 0xF
        scaled = (-self.filtered) >> err_shift
        overflow = int(not -32768 <= scaled <= 32767)
        if not overflow:
            error = scaled
        else:
            error = -32768 if scaled < 0 else 32767
        level = min(max(self.in_phase_filtered >> err_shift, -32768), 32767)

        # Stage 8
        kp_shift = (self.gains[context[7]] >> 16) & 0x3F
        ki_shift = (self.gains[context[7]] >> 24) & 0x3F
        error_wide = self.error & MASK54
        proportional = (error_wide << kp_shift) & MASK54
        if running[context[7]]:
            integral = (self.integral_other + (error_wide << ki_shift)) & MASK54
        else:
            integral = 0

        # Stage 9
        centre = self.centre_high[context[8]] << 32 | self.centre_low[context[8]]
        frequency = (centre + self.integral + self.proportional) & MASK54

        # Stage 10
        if running[context[9]]:
            phase_accumulator = (self.phase_other + self.frequency) & MASK54
        else:
            phase_accumulator = 0

        # Lock detect
        pilot_context = context[7]
        small = -4096 < self.error < 4096
        carrier = self.level >= 4096
        count = list(self.count)
        if not self.run[7] or not small or not carrier:
            count[pilot_context] = 0
        else:
            count[pilot_context] = min(count[pilot_context] + 1, 255)
        saturation = [
            int((self.saturation[0] and not clear_sticky) or (self.saturated and self.run[7] and not pilot_context)),
            int((self.saturation[1] and not clear_sticky) or (self.saturated and self.run[7] and pilot_context)),
        ]
        status = (
            (self.count[0] == 255)
            | (self.count[1] == 255) << 1
            | self.saturation[0] << 2
            | self.saturation[1] << 3
            | beat_running << 4
            | pilot_running << 5
        )

        # Despreader window
        advance_window = enabled and (self.code_phase >> 24) != self.window_base
        landed = list(self.window)
        if self.landing:
            landed[min(self.landing_slot, 2)] = self.code_data
        window = [landed[1], landed[2], landed[2]] if advance_window else landed
        window_base = self.window_base
        refresh_slot = self.refresh_slot
        fetch_pending = self.fetch_pending
        if not enabled:
            window_base = 0
            fetch_pending = 0
            if fetch_granted:
                refresh_slot = 0 if refresh_slot == 2 else (refresh_slot + 1) & 3
        else:
            refresh_slot = 0
            if advance_window:
                window_base = (window_base + 1) & 0xFF
                fetch_pending = 1
            elif fetch_granted:
                fetch_pending = 0

        # Despreader correlation
        beat_sample = not context[5]
        snapshot = self.step_count == 1
        if not enabled:
            code_phase = 0
        elif beat_sample:
            code_phase = (self.code_phase + self.code_frequency) & MASK32
        else:
            code_phase = self.code_phase
        window_bits = self.window[0] | self.window[1] << 16 | self.window[2] << 32
        offset = (self.code_phase >> 20) & 0xF
        chips = (
            (window_bits >> (17 + offset)) & 1,
            (window_bits >> (16 + offset)) & 1,
            (window_bits >> (15 + offset)) & 1,
        )
        if not enabled or snapshot:
            accumulator = [0, 0, 0]
        elif beat_sample:
            accumulator = [
                signed(self.accumulator[k] + (self.product if chips[k] else -self.product), 48)
                for k in range(3)
            ]
        else:
            accumulator = self.accumulator
        if snapshot:
            correlation = [(self.accumulator[k] >> self.ratio) & MASK32 for k in range(3)]
        else:
            correlation = self.correlation

        # CIC integrators
        if running[context[9]]:
            integrator = [
                (self.integrator_other[0] + self.frequency) & MASK102,
                (self.integrator_other[1] + self.integrator_other[0]) & MASK102,
                (self.integrator_other[2] + self.integrator_other[1]) & MASK102,
            ]
        else:
            integrator = [0, 0, 0]

        # CIC combs, one subtraction per step
        ratio = self.ratio
        comb_clear = self.comb_clear
        if self.strobe_reg:
            ratio = self.ratio_reg
            comb_clear = int(self.ratio_reg != self.ratio)
        step = self.step_count
        readout_shift = (3 * self.ratio - 10) & 0x7F
        delayed = self.comb_delay[step - 1] if 1 <= step <= 6 else self.comb_delay[5]
        minuend = self.integrator[2] if step in (1, 4) else self.comb_work
        subtrahend = 0 if self.comb_clear else delayed
        comb_work = self.comb_work
        if 1 <= step <= 6:
            comb_work = (minuend - subtrahend) & MASK102
        comb_delay = list(self.comb_delay)
        if 1 <= step <= 6:
            comb_delay[step - 1] = minuend
        readout = list(self.readout)
        if step == 4:
            readout[0] = (self.comb_work >> readout_shift) & MASK64
        if step == 7:
            readout[1] = (self.comb_work >> readout_shift) & MASK64

        # Readout port
        if self.strobe_reg:
            step_count = 1
        elif step in (0, 12):
            step_count = 0
        else:
            step_count = (step + 1) & 0xF
        burst_word = 6 <= step <= 12
        words = {
            6: self.readout[0] & MASK32,
            7: self.readout[0] >> 32,
            8: self.readout[1] & MASK32,
            9: self.readout[1] >> 32,
            10: self.correlation[0],
            11: self.correlation[1],
        }
        word = words.get(step, self.correlation[2])
        response_due = self.response_waiting or self.response_ready
        response_waiting = int(bool(response_due and burst_word))
        if burst_word:
            port = (word, 1, 0, 0)
        elif response_due:
            port = (self.response_data, 0, 1, self.response_error)
        else:
            port = (0, 0, 0, 0)

        # Configuration registers
        data = self.request_data
        run_bit = list(self.run_bit)
        centre_low = list(self.centre_low)
        centre_high = list(self.centre_high)
        centre_hold = list(self.centre_hold)
        gains = list(self.gains)
        code_frequency = self.code_frequency
        if self.request_write:
            if address == CONTROL:
                run_bit = [data & 1, (data >> 1) & 1]
            elif address in (BEAT_CENTRE_LO, PILOT_CENTRE_LO):
                centre_hold[int(address == PILOT_CENTRE_LO)] = data
            elif address in (BEAT_CENTRE_HI, PILOT_CENTRE_HI):
                pilot = int(address == PILOT_CENTRE_HI)
                centre_low[pilot] = self.centre_hold[pilot]
                centre_high[pilot] = data & 0x3FFFFF
            elif address == BEAT_GAINS:
                gains[0] = data & 0x3F3F0F0F
            elif address == PILOT_GAINS:
                gains[1] = data & 0x3F3F0F0F
            elif address == CODE_FREQ:
                code_frequency = data
        register_value = {
            0: self.run_bit[0] | self.run_bit[1] << 1,
            1: self.centre_low[0],
            2: self.centre_high[0],
            3: self.centre_low[1],
            4: self.centre_high[1],
            5: self.gains[0],
            6: self.gains[1],
            7: self.code_frequency,
        }.get(address & 0xF, self.status)
        response_data = self.response_data
        if self.loaded_sine:
            response_data = self.table_word
        elif self.loaded_code:
            response_data = self.code_data
        elif request:
            response_data = register_value if self.request_read and register_space else 0
        response_error = self.loaded_error if self.loaded_valid else self.response_error

        # Commit the edge
        code_data = self.code_read_data
        run4 = int(bool(self.valid_reg and self.run_bit[self.slot_reg]))
        self.sine_read_data = sine_read_data
        self.code_read_data = code_read_data
        if not pins["rst_n"]:
            return self.outputs()

        self.response_ready = self.loaded_valid
        self.loaded_valid = self.pending_valid
        self.loaded_error = self.pending_error
        self.loaded_sine = self.pending_sine
        self.loaded_code = self.pending_code
        self.pending_valid = int(bool(request))
        self.pending_error = int(bool(request and refused))
        self.pending_sine = int(bool(self.request_read and sine_access))
        self.pending_code = int(bool(self.request_read and code_access))
        self.response_error = response_error
        self.response_data = response_data
        self.run_bit = run_bit
        self.centre_low = centre_low
        self.centre_high = centre_high
        self.centre_hold = centre_hold
        self.gains = gains
        self.code_frequency = code_frequency

        if not context[5]:
            self.despread_hold = self.run[5]
        self.run = {4: run4, 5: self.run[4], 6: self.run[5], 7: self.run[6]}
        self.beat_valid = int(not context[6])
        self.context = {4: self.slot_reg, 5: context[4], 6: context[5], 7: context[6], 8: context[7], 9: context[8]}

        self.quadrant_latched = quadrant_latched
        self.quadrant_word = quadrant_word
        self.table_word = table_word
        self.sine = sine
        self.cosine = cosine
        self.product_low = product_low
        self.product_high = product_high
        self.product = product
        self.in_phase_low = in_phase_low
        self.in_phase_high = in_phase_high
        self.in_phase_product = in_phase_product
        self.filtered_other = self.filtered
        self.filtered = filtered
        self.in_phase_filtered_other = self.in_phase_filtered
        self.in_phase_filtered = in_phase_filtered
        self.error = error
        self.saturated = overflow
        self.level = level
        self.proportional = proportional
        self.integral_other = self.integral
        self.integral = integral
        self.frequency = frequency
        self.phase_other = self.phase_accumulator
        self.phase_accumulator = phase_accumulator
        self.phase_word = self.phase_other >> 22

        self.count = count
        self.saturation = saturation
        self.status = status

        self.landing = self.inflight
        self.landing_slot = self.inflight_slot
        self.inflight = int(bool(fetch_granted))
        self.inflight_slot = fetch_slot
        self.code_data = code_data
        self.window = window
        self.window_base = window_base
        self.refresh_slot = refresh_slot
        self.fetch_pending = fetch_pending
        self.code_phase = code_phase
        self.accumulator = accumulator
        self.correlation = correlation

        self.integrator_other = list(self.integrator)
        self.integrator = integrator
        self.ratio = ratio
        self.comb_clear = comb_clear
        self.comb_work = comb_work
        self.comb_delay = comb_delay
        self.readout = readout

        self.step_count = step_count
        self.response_waiting = response_waiting
        self.readout_data, self.readout_valid, self.cfg_done, self.cfg_error = port

        self.sample_reg = pins["sample"] & 0x3FFF
        self.slot_reg = pins["slot"] & 1
        self.valid_reg = pins["sample_valid"] & 1
        self.strobe_reg = pins["readout_strobe"] & 1
        self.ratio_reg = pins["ratio_code"] & 0x1F
        self.request_write = pins["cfg_write"] & 1
        self.request_read = pins["cfg_read"] & 1
        self.request_address = pins["cfg_addr"] & 0x3FF
        self.request_data = pins["cfg_wdata"] & MASK32
        return self.outputs()
