"""Bit-exact, clock-by-clock model of the tracker, its gain recursion and the ONU table."""

from dataclasses import dataclass

LANES = 4
TAG_DEPTH = 13
SUM_DEPTH = 14
PHASE_LIMIT = 1 << 20
DRIFT_LIMIT = 1 << 29
STEP_NOMINAL = 1 << 23
COV_MAX = (1 << 31) - 1

# Reciprocal seeds, 1 / (1 + (i + 0.5) / 32) in units of 2^-16
RECIPROCAL_SEEDS = [round(65536 / (1 + (i + 0.5) / 32)) for i in range(32)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def sat_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def decode_variance(code):
    """32-bit drift variance (LSB 2^-28) from the 16-bit table code {e[4:0], m[10:0]}."""
    exponent = code >> 11
    mantissa = code & 0x7FF
    return min(((0x800 + mantissa) << 20) >> exponent, COV_MAX)


def encode_variance(value):
    """16-bit table code of a drift variance in [0, 2^31 - 1]."""
    if value <= 0:
        return 31 << 11
    top = value.bit_length() - 1
    exponent = 31 - top
    mantissa = ((value << exponent) >> 20) & 0x7FF
    return (exponent << 11) | mantissa


def normalize(value, shift):
    """Value shifted left by shift, then the bits from 16 up (floor)."""
    return (value << shift) >> 16


@dataclass
class Config:
    ted_gain: int = 0x5800
    meas_noise: int = 0x002000
    phase_noise: int = 0x0004
    drift_noise: int = 0x0040
    start_var: int = 0x1555
    default_var: int = 0x129C
    min_burst: int = 0x0100


class Multiplier:
    """Shared 32 x 19 multiplier: partial products on one edge, their sum on the next."""

    def __init__(self):
        self.partials = (0, 0, 0)

    def product(self):
        low, middle, high = self.partials
        return (high << 16) + (middle << 8) + low

    def issue(self, a, b):
        self.partials = (a * (b & 0xFF), a * ((b >> 8) & 0xFF), a * (b >> 16))


class Riccati:
    """Covariance recursion of the (phase, drift) model, one iteration per 16 clocks."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.a = self.b = self.c = 0
        self.a1 = self.b1 = self.c1 = 0
        self.m1 = self.m2 = 0
        self.s = 0
        self.s_norm = self.m1_norm = self.m2_norm = 0
        self.seed = 0
        self.y = 0
        self.inverse = 0
        self.k1 = self.k2 = 0
        self.k1_ted = 0
        self.mult = Multiplier()
        self.step_count = 0
        self.primed = 0
        self.gain_k1 = 0
        self.gain_k1_ted = 0
        self.gain_k2_ted = 0

    def gains(self):
        return self.gain_k1, self.gain_k1_ted, self.gain_k2_ted

    def clock(self, load, start_var, seed_var, cfg):
        """One core-clock edge while the group is enabled; load wins over the iteration."""
        if load:
            self.a = start_var << 12
            self.b = 0
            self.c = decode_variance(seed_var)
            self.step_count = 0
            self.primed = 0
            self.gain_k1 = self.gain_k1_ted = self.gain_k2_ted = 0
            return

        step = self.step_count
        product = self.mult.product()
        a, b, c = self.a, self.b, self.c
        nxt = {}
        operands = (0, 0)

        if step == 0:
            nxt["a1"] = clamp(a + (b >> 5) + (b >> 6) + (c >> 11) + (c >> 14) + cfg.phase_noise, 0, COV_MAX)
            nxt["b1"] = sat_signed(b + (c >> 6) + (c >> 7), 32)
            nxt["c1"] = clamp(c + cfg.drift_noise, 0, COV_MAX)
            if self.primed:
                nxt["gain_k1"] = self.k1
                nxt["gain_k1_ted"] = self.k1_ted
                nxt["gain_k2_ted"] = product >> 14
        elif step == 1:
            b1, c1 = self.b1, self.c1
            nxt["m1"] = sat_signed(self.a1 - (b1 >> 6) - (b1 >> 7) - (b1 >> 10) - (b1 >> 11), 32)
            nxt["m2"] = sat_signed(b1 - (c1 >> 6) - (c1 >> 7) - (c1 >> 10) - (c1 >> 11), 32)
        elif step == 2:
            m2 = self.m2
            s = self.m1 - (m2 >> 6) - (m2 >> 7) - (m2 >> 10) - (m2 >> 11) + cfg.meas_noise
            nxt["s"] = clamp(s, 1, COV_MAX)
        elif step == 3:
            shift = 32 - self.s.bit_length()
            nxt["s_norm"] = normalize(self.s, shift)
            nxt["m1_norm"] = clamp(normalize(self.m1, shift), 0, 0x3FFFF)
            nxt["m2_norm"] = sat_signed(normalize(self.m2, shift), 20)
        elif step == 4:
            nxt["seed"] = RECIPROCAL_SEEDS[(self.s_norm >> 10) & 0x1F]
        elif step == 5:
            operands = (self.s_norm, self.seed)
        elif step == 6:
            nxt["y"] = ~(product >> 16) & 0xFFFF
        elif step == 7:
            operands = (self.seed, self.y)
        elif step == 8:
            nxt["inverse"] = min(product >> 15, 0xFFFF)
        elif step == 9:
            operands = (self.m1_norm, self.inverse)
        elif step == 10:
            nxt["k1"] = min(product >> 15, 0x3FFFF)
            operands = (self.m2_norm, self.inverse)
        elif step == 11:
            nxt["k2"] = sat_signed(product >> 15, 19)
            operands = (self.m1, self.k1)
        elif step == 12:
            nxt["a"] = clamp(((self.a1 << 16) - product) >> 16, 0, COV_MAX)
            operands = (self.m2, self.k1)
        elif step == 13:
            nxt["b"] = sat_signed(((self.b1 << 16) - product) >> 16, 32)
            operands = (self.m2, self.k2)
        elif step == 14:
            nxt["c"] = clamp(((self.c1 << 16) - product) >> 16, 0, COV_MAX)
            operands = (self.k1, cfg.ted_gain)
        elif step == 15:
            nxt["k1_ted"] = product >> 16
            operands = (self.k2, cfg.ted_gain)
            nxt["primed"] = 1

        self.mult.issue(*operands)
        for name, value in nxt.items():
            setattr(self, name, value)
        self.step_count = (step + 1) & 15


class OnuTable:
    """Port arbitration, valid bits, seeds and write-back of the 256-entry ONU table."""

    def __init__(self):
        self.memory = [0] * 256
        self.rd_out = None
        self.clear()

    def clear(self):
        self.valid = [0] * 256
        self.lookup_pending = 0
        self.lookup_onu = 0
        self.ring_pending = 0
        self.back_pending = 0
        self.back_onu = 0
        self.back_drift = 0
        self.back_var = 0
        self.active_onu = 0
        self.read_lookup = 0
        self.read_ring = 0
        self.ring_write = 0
        self.read_valid = 0
        self.seed_drift = 0
        self.seed_var = 0
        self.tbl_done = 0
        self.tbl_rdata = 0
        self.burst_length = 0

    def clock(self, inp, cfg, final_drift, final_var):
        # port grant, write-back first
        grant_back = self.back_pending
        grant_lookup = not grant_back and self.lookup_pending
        grant_ring = not grant_back and not grant_lookup and self.ring_pending
        if grant_back:
            port = (1, 1, self.back_onu, ((self.back_drift & 0xFFFF) << 16) | self.back_var)
        elif grant_lookup:
            port = (1, 0, self.lookup_onu, 0)
        elif grant_ring:
            port = (1, inp.tbl_write, inp.tbl_addr, inp.tbl_wdata)
        else:
            port = (0, 0, 0, 0)
        enable, write, address, data = port

        rd_out = self.rd_out
        valid_bit = self.valid[address]

        # seeds, bypass before the lookup's own read
        if grant_back and self.back_onu == self.lookup_onu:
            self.seed_drift = self.back_drift
            self.seed_var = self.back_var
        elif self.read_lookup:
            if self.read_valid:
                self.seed_drift = wrap(rd_out >> 16, 16)
                self.seed_var = rd_out & 0xFFFF
            else:
                self.seed_drift = 0
                self.seed_var = cfg.default_var

        # ring result
        self.tbl_done = self.read_ring
        if self.read_ring:
            if self.ring_write:
                self.tbl_rdata = inp.tbl_wdata
            else:
                self.tbl_rdata = rd_out if self.read_valid else 0

        # write-back capture at close
        long_enough = self.burst_length >= cfg.min_burst
        if inp.burst_close and long_enough:
            self.back_pending = 1
            self.back_onu = self.active_onu
            self.back_drift = final_drift
            self.back_var = final_var
        elif grant_back:
            self.back_pending = 0

        if inp.burst_load:
            self.active_onu = self.lookup_onu
            self.burst_length = 0
        elif inp.burst_active:
            self.burst_length = min(self.burst_length + 1, 0xFFFF)

        self.lookup_pending = (self.lookup_pending and not grant_lookup) or inp.lookup_req
        if inp.lookup_req:
            self.lookup_onu = inp.lookup_onu
        self.ring_pending = (self.ring_pending and not grant_ring) or inp.tbl_req

        self.read_lookup = grant_lookup
        self.read_ring = grant_ring
        self.ring_write = grant_ring and inp.tbl_write
        self.read_valid = valid_bit

        # macro, one clock read latency, no output without an access
        if enable:
            self.rd_out = self.memory[address]
            if write:
                self.memory[address] = data
                self.valid[address] = 1
        else:
            self.rd_out = None


@dataclass
class Inputs:
    ted_err: tuple = (0, 0, 0, 0)
    ted_valid: tuple = (0, 0, 0, 0)
    lookup_req: int = 0
    lookup_onu: int = 0
    burst_load: int = 0
    seed_phase: int = 0
    burst_active: int = 0
    burst_close: int = 0
    tbl_req: int = 0
    tbl_write: int = 0
    tbl_addr: int = 0
    tbl_wdata: int = 0


class Tracker:
    """The tracker at the core clock: call clock() once per edge with the inputs of the cycle before it."""

    def __init__(self, cfg=None):
        self.cfg = cfg or Config()
        self.table = OnuTable()
        self.riccati = Riccati()
        self.reset()

    def reset(self):
        self.riccati.clear()
        self.table.clear()
        self.tags = [0] * TAG_DEPTH
        self.errors = [0] * LANES
        self.error_any = 0
        self.innovation = 0
        self.products = [0, 0, 0]
        self.correction = 0
        self.phase_delta = 0
        self.drift_delta = 0
        self.history = [0] * SUM_DEPTH
        self.running_sum = 0
        self.phase = 0
        self.drift = 0
        self.trk_phase = 0
        self.trk_step = 0
        self.trk_count = 0

    def step_value(self):
        return STEP_NOMINAL + (self.drift >> 14)

    def outputs(self):
        return {"trk_phase": self.trk_phase, "trk_step": self.trk_step, "trk_count": self.trk_count,
                "tbl_done": self.table.tbl_done, "tbl_rdata": self.table.tbl_rdata}

    def clock(self, inp, reset=False):
        if reset:
            self.reset()
            return self.outputs()

        cfg = self.cfg
        final_drift = self.drift >> 14
        final_var = encode_variance(self.riccati.c)
        seed_drift = self.table.seed_drift
        seed_var = self.table.seed_var
        gains = self.riccati.gains()

        if inp.burst_load or inp.burst_active:
            self._loop(inp, gains, seed_drift)
            self.riccati.clock(inp.burst_load, cfg.start_var, seed_var, cfg)
        self.table.clock(inp, cfg, final_drift, final_var)
        return self.outputs()

    def _loop(self, inp, gains, seed_drift):
        if inp.burst_load:
            self.tags = [0] * TAG_DEPTH
            self.errors = [0] * LANES
            self.error_any = 0
            self.innovation = 0
            self.products = [0, 0, 0]
            self.correction = self.phase_delta = self.drift_delta = 0
            self.history = [0] * SUM_DEPTH
            self.running_sum = 0
            self.phase = inp.seed_phase << 8
            self.drift = seed_drift << 14
            return

        # update, accumulator and broadcast
        delta = self.phase_delta
        drift_q22 = self.drift >> 14
        step = STEP_NOMINAL + drift_q22
        psi = self.phase + 12 * drift_q22 + delta
        adjust = 1 if psi < 0 else (-1 if psi >= step else 0)
        self.trk_phase = self.phase >> 8
        self.trk_step = step >> 8
        self.trk_count = 1 + adjust
        next_phase = psi + adjust * step
        next_drift = clamp(self.drift + self.drift_delta, -DRIFT_LIMIT, DRIFT_LIMIT - 1)

        # running sum
        next_running_sum = self.running_sum + self.correction - self.history[-1]
        next_history = [self.correction] + self.history[:-1]

        # multiplies, first stage (the RTL keeps partial products here)
        nu = self.innovation
        next_products = [nu * gain for gain in gains]

        # innovation, with the newest correction taken from its own register
        if self.error_any:
            total = sum(self.errors) - self.running_sum - self.correction
            next_innovation = sat_signed(total, 18)
        else:
            next_innovation = 0

        # error input registers
        take = [bool(inp.ted_valid[lane]) and self.tags[-1] == 1 for lane in range(LANES)]
        self.errors = [wrap(inp.ted_err[lane], 16) if take[lane] else 0 for lane in range(LANES)]
        self.error_any = int(any(take))
        self.tags = [1] + self.tags[:-1]

        self.innovation = next_innovation
        self.correction = self.products[0] >> 20
        self.phase_delta = clamp(self.products[1] >> 8, -PHASE_LIMIT, PHASE_LIMIT - 1)
        self.drift_delta = self.products[2] >> 9
        self.products = next_products
        self.running_sum = next_running_sum
        self.history = next_history
        self.phase = next_phase
        self.drift = next_drift
