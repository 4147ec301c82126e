# ============================================================================
# rxdsp_model.py  Cycle-based reference model of Chaffinch-RXDSP
# ============================================================================

from dataclasses import dataclass, field

LANES = 20
ONUS = 256
PRESET_MEMORIES = ("taps", "thresholds")

# A cancelled part of a write-back is marked as landed long ago, so that it is
# never written, forwarded or waited for.
CANCELLED = -(1 << 40)

ADDRESS_ID         = 0x0000
ADDRESS_STATUS     = 0x0004
ADDRESS_PREAMBLE   = 0x0008
ADDRESS_LOOP       = 0x000C
ADDRESS_LOS_COUNT  = 0x0010
ADDRESS_EYE_CTRL   = 0x0014
ADDRESS_EYE_DWELL  = 0x0018
ADDRESS_CAP_CTRL   = 0x001C
ADDRESS_CAP_STATUS = 0x0020

WINDOW_TAPS        = 0x1000
WINDOW_THRESHOLDS  = 0x1800
WINDOW_STATISTICS  = 0x2000


class ModelCorner(Exception):
    """A sequence whose outcome the specification leaves open"""


class ApbError(Exception):
    """An access that completes with PSLVERR"""


# ============================================================================
# Arithmetic
# ============================================================================

def saturate(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level_estimates(high, low):
    half = (high - low) >> 1
    return {1: high + half, 0: (high + low) >> 1, -1: low - half}


# ============================================================================
# Records
# ============================================================================

@dataclass(frozen=True)
class Presets:
    taps: tuple
    high: int
    low: int
    gain: int
    phase: int

    @classmethod
    def unpack(cls, tap_word, threshold_word, tap_count):
        taps = tuple(to_signed(tap_word >> (9 * k), 9) for k in range(tap_count))
        return cls(taps,
                   to_signed(threshold_word, 8),
                   to_signed(threshold_word >> 8, 8),
                   (threshold_word >> 16) & 0xF,
                   (threshold_word >> 20) & 0x7F)

    def tap_word(self):
        word = 0
        for k, tap in enumerate(self.taps):
            word |= (tap & 0x1FF) << (9 * k)
        return word

    def threshold_word(self):
        return ((self.high & 0xFF) | (self.low & 0xFF) << 8
                | (self.gain & 0xF) << 16 | (self.phase & 0x7F) << 20)


@dataclass
class Burst:
    index: int
    onu: int
    offset: int
    presented: int
    accepted: int
    start: int
    wait: int
    late: bool
    skip: bool
    presets: Presets = None
    forwarded: bool = False
    end: str = None
    los_word: int = None
    los_registered: int = None
    length: int = None
    writeback_edge: int = None
    end_values: Presets = None
    cancel: dict = None


@dataclass(frozen=True)
class Filtered:
    number: int
    window: tuple
    values: tuple


@dataclass(frozen=True)
class Decided:
    number: int
    window: tuple
    decisions: tuple
    error_signs: tuple
    bits: int
    upper: int
    lower: int


@dataclass(frozen=True)
class Sums:
    number: int
    has_upper: bool
    taps: tuple
    phase: int
    gain: int


@dataclass
class WriteBack:
    onu: int
    values: Presets
    bursts: int
    late: int
    loss: int
    length: int
    loaded: int
    landed: dict = field(default_factory=dict)
    cancelled: tuple = ()


@dataclass
class ApbWrite:
    """Memory write offered by the register file during a run"""
    tag: str
    offered: int
    name: str             # None for the low half of a taps word
    onu: int
    value: int
    failed: bool = False  # completed with PSLVERR
    taken: int = None


# ============================================================================
# Two-phase register update
# ============================================================================

class Unit:
    """Every unit reads the state of all units as it was before the edge,
    and its own updates take effect only at commit"""

    def __init__(self):
        self._next = {}

    def load(self, **registers):
        self._next.update(registers)

    def commit(self):
        self.__dict__.update(self._next)
        self._next = {}


# ============================================================================
# Register file and memory windows
# ============================================================================

class Memory:
    def __init__(self, name, width):
        self.name = name
        self.width = width
        self.words = [None] * ONUS

    def read(self, onu):
        if self.words[onu] is None:
            raise ModelCorner(f"{self.name} entry {onu} read before it was written")
        return self.words[onu]

    def write(self, onu, value):
        self.words[onu] = value & ((1 << self.width) - 1)


class RegisterFile(Unit):
    def __init__(self, tap_count):
        super().__init__()
        self.tap_count = tap_count
        self.preamble = 64
        self.loop = 0x000F2222
        self.los_count = 1024
        self.eye_dwell = 256
        self.late_start = 0
        self.loss = 0

    def field(self, low, width):
        return (self.loop >> low) & ((1 << width) - 1)

    @property
    def th_step(self):
        return self.field(0, 2)

    @property
    def lms_step(self):
        return self.field(4, 3)

    @property
    def ph_step(self):
        return self.field(8, 3)

    @property
    def gain_step(self):
        return self.field(12, 3)

    @property
    def th_en(self):
        return self.field(16, 1)

    @property
    def lms_en(self):
        return self.field(17, 1)

    @property
    def ph_en(self):
        return self.field(18, 1)

    @property
    def gain_en(self):
        return self.field(19, 1)


class Apb:
    """APB view of the register file and the per-ONU windows. write and read
    are used while no burst is active or pending, and offer during a run"""

    def __init__(self, registers, memories, controller):
        self.registers = registers
        self.memories = memories
        self.controller = controller
        self.write_holding = 0
        self.read_holding = 0

    def window(self, address):
        if WINDOW_TAPS <= address < WINDOW_TAPS + 8 * ONUS:
            return self.memories["taps"], (address - WINDOW_TAPS) >> 3, 8
        if WINDOW_THRESHOLDS <= address < WINDOW_THRESHOLDS + 4 * ONUS:
            return self.memories["thresholds"], (address - WINDOW_THRESHOLDS) >> 2, 4
        if WINDOW_STATISTICS <= address < WINDOW_STATISTICS + 8 * ONUS:
            return self.memories["statistics"], (address - WINDOW_STATISTICS) >> 3, 8
        if 0x3000 <= address < 0x3800 or 0x4000 <= address < 0x6000:
            raise ModelCorner(f"eye and capture windows are not modelled ({address:#06x})")
        return None, None, None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        registers = self.registers
        if address & 3:
            raise ApbError(f"unaligned address {address:#06x}")

        memory, onu, stride = self.window(address)
        if memory is not None:
            if stride == 4:
                memory.write(onu, data)
            elif address & 4:
                memory.write(onu, data << 32 | self.write_holding)
            else:
                self.write_holding = data
            return

        if address == ADDRESS_STATUS:
            if data & 1:
                registers.late_start = 0
            if data & 2:
                registers.loss = 0
        elif address == ADDRESS_PREAMBLE:
            registers.preamble = data & 0xFFF
        elif address == ADDRESS_LOOP:
            registers.loop = data & 0x000F7773
        elif address == ADDRESS_LOS_COUNT:
            registers.los_count = data & 0xFFFF
        elif address == ADDRESS_EYE_DWELL:
            registers.eye_dwell = data & 0xFFFF
        elif address in (ADDRESS_EYE_CTRL, ADDRESS_CAP_CTRL):
            if data:
                raise ModelCorner("eye monitor and capture are not modelled")
        elif address in (ADDRESS_ID, ADDRESS_CAP_STATUS):
            raise ApbError(f"write to read-only {address:#06x}")
        else:
            raise ApbError(f"unmapped address {address:#06x}")

    def offer(self, k, address, data, strobe=0xF, tag=""):
        """Memory write offered at clk_div4 edge k. The low half of a taps
        word fills the write holding register at once, and the controller
        takes the others when their memory is free"""
        data &= 0xFFFFFFFF
        memory, onu, stride = self.window(address)
        if memory is None or address & 3:
            raise ModelCorner(f"only memory windows are written during a run ({address:#06x})")
        if strobe != 0xF:
            return ApbWrite(tag, k, memory.name, onu, 0, failed=True)
        if stride == 8 and not address & 4:
            self.write_holding = data
            return ApbWrite(tag, k, None, onu, data)
        value = data << 32 | self.write_holding if stride == 8 else data
        return ApbWrite(tag, k, memory.name, onu, value)

    def read(self, address):
        registers = self.registers
        if address & 3:
            raise ApbError(f"unaligned address {address:#06x}")

        memory, onu, stride = self.window(address)
        if memory is not None:
            if stride == 4:
                return memory.read(onu)
            if address & 4:
                return self.read_holding
            word = memory.read(onu)
            self.read_holding = word >> 32
            return word & 0xFFFFFFFF

        if address == ADDRESS_ID:
            return 0x52440100 | registers.tap_count
        if address == ADDRESS_STATUS:
            return (registers.late_start | registers.loss << 1
                    | self.controller.running() << 8 | self.controller.pending() << 9)
        if address == ADDRESS_PREAMBLE:
            return registers.preamble
        if address == ADDRESS_LOOP:
            return registers.loop
        if address == ADDRESS_LOS_COUNT:
            return registers.los_count
        if address == ADDRESS_EYE_DWELL:
            return registers.eye_dwell
        if address in (ADDRESS_EYE_CTRL, ADDRESS_CAP_CTRL, ADDRESS_CAP_STATUS):
            return 0
        raise ApbError(f"unmapped address {address:#06x}")


# ============================================================================
# Alignment
# ============================================================================

class Align(Unit):
    def __init__(self, tap_count):
        super().__init__()
        self.tap_count = tap_count
        self.number = None
        self.word = (0,) * LANES
        self.window = (0,) * (LANES + tap_count - 1)

    def clock_rx(self, t, launched):
        tail = self.word[LANES - (self.tap_count - 1):]
        self.load(number=t - 1, word=launched, window=tail + launched)


# ============================================================================
# Feed-forward equalizer
# ============================================================================

class Equalizer(Unit):
    def __init__(self, tap_count):
        super().__init__()
        self.tap_count = tap_count
        self.lane_taps = (0,) * tap_count
        self.stages = (None, None, None, None)

    def filter(self, window, taps):
        last = self.tap_count - 1
        return tuple(sum(taps[k] * window[i + last - k] for k in range(self.tap_count))
                     for i in range(LANES))

    def clock_rx(self, t, align, adapt):
        first = Filtered(align.number, align.window, self.filter(align.window, self.lane_taps))
        second, third, last = self.stages[0], self.stages[1], self.stages[2]

        output = None
        if last is not None:
            values = tuple(saturate((acc + 32) >> 6, -128, 127) for acc in last.values)
            output = Filtered(last.number, last.window, values)

        self.load(stages=(first, second, third, output), lane_taps=adapt.tap_receive)


# ============================================================================
# Slicer, threshold loop and loss of signal
# ============================================================================

class Slicer(Unit):
    def __init__(self, registers):
        super().__init__()
        self.registers = registers
        self.z = None
        self.compare = None
        self.staging = None
        self.levels = level_estimates(0, 0)
        self.high_acc = 0
        self.low_acc = 0
        self.first_count = None
        self.second_count = None
        self.los_run = 0
        self.los_fired = False
        self.los_flag = 0
        self.los_event = None
        self.burst = None
        self.previous = None
        self.shadow = None
        self.end_high = 0
        self.end_low = 0

    def owner(self, number):
        if number is None:
            return None
        if self.burst is not None and number >= 4 * self.burst.start:
            return self.burst
        if self.previous is not None and number >= 4 * self.previous.start:
            return self.previous
        return None

    def decide(self, z, high, low):
        decisions = []
        errors = []
        bits = 0
        for i, value in enumerate(z.values):
            if value >= high:
                decision = 1
            elif value < low:
                decision = -1
            else:
                decision = 0
                bits |= 1 << i
            decisions.append(decision)
            errors.append(1 if value < self.levels[decision] else 0)
        return Decided(z.number, z.window, tuple(decisions), tuple(errors), bits,
                       decisions.count(1), decisions.count(-1))

    def votes(self, word):
        """Error-sign votes (+1 for error sign 0) summed over the upper and
        middle lanes and over the middle and lower lanes"""
        high = low = 0
        for decision, error in zip(word.decisions, word.error_signs):
            vote = -1 if error else 1
            if decision >= 0:
                high += vote
            if decision <= 0:
                low += vote
        return high, low

    def threshold_add(self, count):
        step = self.registers.th_step
        high = saturate(self.high_acc + (sign(count[1]) << step), -2048, 2047)
        low = saturate(self.low_acc + (sign(count[2]) << step), -2048, 2047)
        return high, low

    def clock_rx(self, t, equalizer, controller):
        registers = self.registers
        preamble_words = 4 * registers.preamble
        high = self.high_acc >> 4
        low = self.low_acc >> 4

        # compare, count and level stages
        compare = self.decide(self.z, high, low) if self.z is not None else None
        first_count = None
        if self.compare is not None:
            first_count = (self.compare.number, *self.votes(self.compare))
        self.load(z=equalizer.stages[3], compare=compare, staging=self.compare,
                  levels=level_estimates(high, low),
                  first_count=first_count, second_count=self.first_count)

        latest = controller.latest
        switching = latest is not None and t == 4 * latest.start + 6

        # threshold add
        count = self.second_count
        owner = self.owner(count[0]) if count is not None else None
        if owner is not None:
            j = count[0] - 4 * owner.start
            adds = registers.th_en and j < preamble_words and not self.los_flag
            if adds and (switching or owner is not self.burst):
                raise ModelCorner(f"threshold add of burst {owner.index} word {j} "
                                  f"lands at or after the next burst's switch")
            if adds:
                high_acc, low_acc = self.threshold_add(count)
                self.load(high_acc=high_acc, low_acc=low_acc)

        # loss of signal
        # Words of the ending burst that reach the count after the switch are
        # not counted, and a count that completes at the switch edge itself
        # declares nothing, because the switch clears the flag at that edge.
        word = self.compare
        owner = self.owner(word.number) if word is not None else None
        if owner is not None and owner is self.burst and registers.los_count:
            j = word.number - 4 * owner.start
            run = 0 if word.upper else 1 if j == 0 else self.los_run + 1
            if not self.los_fired and run == registers.los_count and not switching:
                self.load(los_flag=1, los_event=(owner, j), los_fired=True)
                owner.los_word = j
            self.load(los_run=run)

        # shadow presets and switch
        if latest is not None and not latest.skip and t == 4 * (latest.accepted + 2) + 1:
            self.load(shadow=controller.read_data)
        if switching:
            self.load(burst=latest, previous=self.burst, end_high=high, end_low=low,
                      los_flag=0, los_fired=False, los_run=0)
            if not latest.skip:
                self.load(high_acc=self.shadow.high << 4, low_acc=self.shadow.low << 4)


# ============================================================================
# Adaptation engine
# ============================================================================

class Adapt(Unit):
    def __init__(self, registers, tap_count):
        super().__init__()
        self.registers = registers
        self.tap_count = tap_count
        self.tap_acc = (0,) * tap_count
        self.phase_acc = 0
        self.gain_acc = 0
        self.error = None
        self.sums = None
        self.los_copy = 0
        self.tap_receive = (0,) * tap_count
        self.code_register = (0, 0)
        self.burst = None
        self.shadow = None
        self.end_taps = (0,) * tap_count
        self.end_gain = 0
        self.end_phase = 0

    def taps(self):
        return tuple(acc >> 8 for acc in self.tap_acc)

    def gain(self):
        return self.gain_acc >> 8

    def phase(self):
        return self.phase_acc >> 8

    def error_sums(self, word):
        last = self.tap_count - 1
        error = tuple(-1 if e else 1 for e in word.error_signs)
        sample = tuple(-1 if x < 0 else 1 for x in word.window)
        decision = word.decisions
        taps = tuple(sum(error[i] * sample[i + last - k] for i in range(LANES))
                     for k in range(self.tap_count))
        phase = sum(error[i] * decision[i - 1] - error[i - 1] * decision[i]
                    for i in range(1, LANES))
        gain = 0
        for d, e in zip(decision, word.error_signs):
            if d:
                gain += d if e else -d
        return Sums(word.number, word.upper > 0, taps, phase, gain)

    def update(self, sums):
        registers = self.registers
        tap_acc, phase_acc, gain_acc = self.tap_acc, self.phase_acc, self.gain_acc
        if registers.lms_en:
            tap_acc = tuple(saturate(acc - (total << registers.lms_step), -65536, 65535)
                            for acc, total in zip(tap_acc, sums.taps))
        if registers.ph_en:
            phase_acc = (phase_acc + (sums.phase << registers.ph_step)) & 0x7FFF
        if registers.gain_en:
            gain_acc = saturate(gain_acc + (sums.gain << registers.gain_step), 0, 4095)
        self.load(tap_acc=tap_acc, phase_acc=phase_acc, gain_acc=gain_acc)

    def clock_rx(self, t, slicer, controller):
        self.load(tap_receive=self.taps())
        if t % 4 == 0:
            self.load(code_register=(self.gain(), self.phase()))
        if t % 2 == 0:
            self.clock_div2(t, slicer, controller)

    def clock_div2(self, t, slicer, controller):
        registers = self.registers

        # error word and sums
        sums = self.error_sums(self.error) if self.error is not None else None
        self.load(error=slicer.staging, sums=sums, los_copy=slicer.los_flag)

        # accumulators
        latest = controller.latest
        if latest is not None and not latest.skip and t == 4 * (latest.accepted + 2) + 2:
            self.load(shadow=controller.read_data)
        if latest is not None and t == 4 * latest.start - 2:
            self.load(burst=latest, end_taps=self.taps(), end_gain=self.gain(),
                      end_phase=self.phase())
            if not latest.skip:
                self.load(tap_acc=tuple(tap << 8 for tap in self.shadow.taps),
                          gain_acc=self.shadow.gain << 8, phase_acc=self.shadow.phase << 8)
            return

        word = self.sums
        burst = self.burst
        if word is None or burst is None or word.number < 4 * burst.start:
            return
        j = word.number - 4 * burst.start
        if j >= 4 * registers.preamble + 1 and word.has_upper and not self.los_copy:
            self.update(word)


# ============================================================================
# Burst controller
# ============================================================================

class BurstController(Unit):
    def __init__(self, registers, memories, adapt, slicer):
        super().__init__()
        self.registers = registers
        self.memories = memories
        self.adapt = adapt
        self.slicer = slicer
        self.bursts = []
        self.latest = None
        self.active = None
        self.ready = 1
        self.wait = 0
        self.read_request = None
        self.read_memory = None
        self.read_data = None
        self.writeback = None
        self.writeback_due = []
        self.landings = []
        self.statistics_busy = -1
        self.loss_status = ()
        self.fe_gain = 0
        self.fe_phase = 0
        self.forwards = 0
        self.edge = 0
        self.apb_queue = []
        self.apb_writes = []
        self.taken = []
        self.cancel_pending = dict.fromkeys(PRESET_MEMORIES, False)
        self.cancel_active = dict.fromkeys(PRESET_MEMORIES, False)

    def running(self):
        active = self.active
        if active is None or active.start > self.edge:
            return 0
        return int(active.end != "loss" or active.los_registered >= self.edge)

    def pending(self):
        latest = self.latest
        return int(latest is not None and latest.start > self.edge)

    def clock_div4(self, k, announcement, offered=()):
        self.load(edge=k)
        self.apb_writes.extend(offered)
        self.load(apb_queue=self.apb_queue + list(offered))
        self.handshake(k, announcement)
        self.preset_load(k)
        self.arbitrate(k)
        self.burst_end(k)
        self.front_end(k)

    # ------------------------------------------------------------------------
    # Announcements
    # ------------------------------------------------------------------------

    def handshake(self, k, announcement):
        registers = self.registers
        latest = self.latest
        if latest is not None and k == latest.start + 3:
            self.load(ready=1)

        if announcement is None:
            return
        onu, offset, presented = announcement
        if not self.ready:
            self.load(wait=self.wait + 1)
            return

        effective = offset - self.wait
        late = effective < 5
        start = k + 5 if late else k + effective
        active_onu = self.active.onu if self.active is not None else None
        # a set active cancel flag keeps the swap
        stale = any(self.cancel_active.values())
        burst = Burst(len(self.bursts), onu, offset, presented, k, start, self.wait, late,
                      skip=(onu == active_onu and not stale))
        self.load(bursts=self.bursts + [burst], latest=burst, ready=0, wait=0)
        if late:
            registers.load(late_start=1)
        if not burst.skip:
            self.load(read_request=(onu, k))

    # ------------------------------------------------------------------------
    # Preset read with forwarding
    # ------------------------------------------------------------------------

    def preset_load(self, k):
        request = self.read_request
        if request is not None and k == request[1] + 1:
            onu = request[0]
            loading = False
            for due in self.writeback_due:
                if due[1].onu == onu and due[0] > k:
                    raise ModelCorner(f"preset read of ONU {onu} before its write-back is queued")
                loading |= due[1].onu == onu
            tap_word = self.memories["taps"].read(onu)
            threshold_word = self.memories["thresholds"].read(onu)
            forwarded = False
            writeback = self.writeback
            if writeback is not None and writeback.onu == onu:
                if writeback.landed.get("taps", k + 1) > k - 1:
                    tap_word = writeback.values.tap_word()
                    forwarded = True
                if writeback.landed.get("thresholds", k + 1) > k - 1:
                    threshold_word = writeback.values.threshold_word()
                    forwarded = True
            self.load(read_memory=(onu, tap_word, threshold_word, forwarded, loading))

        fetched = self.read_memory
        if fetched is not None and request is not None and k == request[1] + 2:
            # write-back loaded at the read edge, forwarded into the read data
            if fetched[4]:
                writeback = self.writeback
                words = {"taps": writeback.values.tap_word(),
                         "thresholds": writeback.values.threshold_word()}
                words = {name: word for name, word in words.items()
                         if name not in writeback.cancelled}
                fetched = (fetched[0], words.get("taps", fetched[1]),
                           words.get("thresholds", fetched[2]), fetched[3] or bool(words))
            presets = Presets.unpack(fetched[1], fetched[2], self.adapt.tap_count)
            self.latest.presets = presets
            self.latest.forwarded = fetched[3]
            self.load(read_data=presets, read_memory=None, read_request=None,
                      forwards=self.forwards + fetched[3])

    # ------------------------------------------------------------------------
    # Burst start and end
    # ------------------------------------------------------------------------

    def burst_end(self, k):
        registers = self.registers
        latest = self.latest
        active = self.active
        due = list(self.writeback_due)
        starting = latest is not None and k == latest.start

        # writes taken at this edge and the cancel flags
        hits = {}
        for name, onu in self.taken:
            if name in PRESET_MEMORIES:
                hits.setdefault(onu, set()).add(name)
        pending_flags = dict(self.cancel_pending)
        active_flags = dict(self.cancel_active)

        def flags(base, onu):
            return {name: base[name] or name in hits.get(onu, ()) for name in PRESET_MEMORIES}

        # ending flags of bursts that ended before this edge
        for _, burst in self.writeback_due:
            burst.cancel = flags(burst.cancel, burst.onu)

        # loss of signal, registered once per burst
        # The slicer's switch can clear a flag before this edge, so the
        # declaration is registered, not the flag. A burst that the next start
        # ended first keeps its ending flags from S' and its write-back at
        # S' + 3, which then counts the loss.
        event = self.slicer.los_event
        loss_status = tuple(edge for edge in self.loss_status if edge > k)
        if event is not None and event[0].end != "loss":
            burst = event[0]
            if burst.end == "next":
                if not any(entry[1] is burst for entry in due):
                    raise ModelCorner(f"loss of signal of burst {burst.index} registered "
                                      f"after its write-back")
            elif burst is active:
                burst.cancel = flags(active_flags, burst.onu)
                due.append((k + 3, burst))
            else:
                raise ModelCorner(f"loss of signal of burst {burst.index} before it is active")
            burst.end = "loss"
            burst.length = event[1] // 4 + 1
            burst.los_registered = k
            loss_status += (k + 2,)
        if k in self.loss_status:
            registers.load(loss=1)
        self.load(loss_status=loss_status)

        # end at the next start
        if starting:
            if active is not None and active.end is None:
                active.end = "next"
                active.length = latest.start - active.start
                active.cancel = flags(active_flags, active.onu)
                due.append((k + 3, active))
            active_flags = flags(active_flags if latest.skip else pending_flags, latest.onu)
            self.load(active=latest)
        elif active is not None:
            active_flags = flags(active_flags, active.onu)

        # pending flags
        if latest is not None and k == latest.accepted + 1:
            pending_flags = flags(dict.fromkeys(PRESET_MEMORIES, False), latest.onu)
        elif latest is not None and latest.accepted + 1 < k < latest.start:
            pending_flags = flags(pending_flags, latest.onu)
        self.load(cancel_pending=pending_flags, cancel_active=active_flags)

        # write-back register
        ready = [entry for entry in due if entry[0] == k]
        if ready:
            burst = ready[0][1]
            if self._next.get("writeback", self.writeback) is not None:
                raise ModelCorner("write-back loaded while the previous one is still queued")
            self.load(writeback=self.writeback_record(k, burst))
            due.remove(ready[0])
        self.load(writeback_due=due)

    def writeback_record(self, k, burst):
        adapt, slicer = self.adapt, self.slicer
        if burst.end == "loss":
            # frozen values, from the end-value registers once a unit has
            # switched to the next burst
            for unit in (adapt, slicer):
                if unit.burst is not burst and unit.burst.index != burst.index + 1:
                    raise ModelCorner(f"write-back of burst {burst.index} after two switches")
            if adapt.burst is burst:
                taps, gain, phase = adapt.taps(), adapt.gain(), adapt.phase()
            else:
                taps, gain, phase = adapt.end_taps, adapt.end_gain, adapt.end_phase
            if slicer.burst is burst:
                high, low = slicer.high_acc >> 4, slicer.low_acc >> 4
            else:
                high, low = slicer.end_high, slicer.end_low
            values = Presets(taps, high, low, gain, phase)
        else:
            values = Presets(adapt.end_taps, slicer.end_high, slicer.end_low,
                             adapt.end_gain, adapt.end_phase)
        burst.writeback_edge = k
        burst.end_values = values
        cancelled = tuple(name for name in PRESET_MEMORIES if burst.cancel and burst.cancel[name])
        return WriteBack(burst.onu, values, 1, int(burst.late), int(burst.end == "loss"),
                         burst.length, k, landed=dict.fromkeys(cancelled, CANCELLED),
                         cancelled=cancelled)

    # ------------------------------------------------------------------------
    # Memory arbitration
    # ------------------------------------------------------------------------

    def arbitrate(self, k):
        landings = []
        for edge, name, onu, value in self.landings:
            if edge == k:
                self.memories[name].write(onu, value)
            else:
                landings.append((edge, name, onu, value))

        # preset read claims both ports at the accepting edge
        claimed = set()
        request = self._next.get("read_request")
        if request is not None and request[1] == k:
            claimed = {"taps", "thresholds"}

        writeback = self.writeback
        if writeback is not None and k > writeback.loaded:
            landed = dict(writeback.landed)
            for name, value in (("taps", writeback.values.tap_word()),
                                ("thresholds", writeback.values.threshold_word())):
                if name in landed or name in claimed:
                    continue
                landings.append((k + 1, name, writeback.onu, value))
                landed[name] = k + 1
            if "statistics" not in landed and k > self.statistics_busy:
                word = self.statistics_word(writeback)
                landings.append((k + 2, "statistics", writeback.onu, word))
                landed["statistics"] = k + 2
                self.load(statistics_busy=k + 1)
            writeback.landed = landed
            if len(landed) == 3:
                self.load(writeback=None)

        # APB writes, one at a time in order
        taken = []
        queue = []
        for access in self._next.get("apb_queue", self.apb_queue):
            if queue or taken:
                queue.append(access)
            elif access.failed or access.name is None:
                continue
            elif self.apb_memory_busy(k, access.name, claimed):
                queue.append(access)
            else:
                access.taken = k
                landings.append((k + 1, access.name, access.onu, access.value))
                taken.append((access.name, access.onu))
        self.taken = taken
        self.load(apb_queue=queue, landings=landings)

    def apb_memory_busy(self, k, name, claimed):
        """Memory held by the preset read or by a queued write-back"""
        if name in claimed:
            return True
        writeback = self.writeback
        if writeback is not None and writeback.landed.get(name, k + 1) > k:
            return True
        if name == "statistics":
            return k <= self._next.get("statistics_busy", self.statistics_busy)
        return False

    def statistics_word(self, writeback):
        word = self.memories["statistics"].read(writeback.onu)
        fields = [(word >> (16 * f)) & 0xFFFF for f in range(4)]
        fields[0] = min(fields[0] + writeback.bursts, 0xFFFF)
        fields[1] = min(fields[1] + writeback.late, 0xFFFF)
        fields[2] = min(fields[2] + writeback.loss, 0xFFFF)
        fields[3] = min(writeback.length, 0xFFFF)
        return sum(value << (16 * f) for f, value in enumerate(fields))

    def idle(self):
        return self.writeback is None and not self.writeback_due and not self.landings

    # ------------------------------------------------------------------------
    # Front-end port registers
    # ------------------------------------------------------------------------

    def front_end(self, k):
        swapped = [b for b in self.bursts if not b.skip and b.start - 2 <= k]
        burst = swapped[-1] if swapped else None
        if burst is not None and k == burst.start - 2:
            self.load(fe_gain=self.read_data.gain, fe_phase=self.read_data.phase)
        elif burst is not None and burst.start - 2 < k < burst.start + 2:
            pass
        else:
            gain, phase = self.adapt.code_register
            self.load(fe_gain=gain, fe_phase=phase)


# ============================================================================
# Gearbox and framer port registers
# ============================================================================

class Framer(Unit):
    def __init__(self, controller, slicer):
        super().__init__()
        self.controller = controller
        self.slicer = slicer
        self.gearbox = (0, 0, 0, 0)
        self.burst = None
        self.ended = True
        self.valid = 0
        self.start = 0
        self.end = 0
        self.data = 0

    def clock_rx(self, t):
        compare = self.slicer.compare
        bits = compare.bits if compare is not None else 0
        self.load(gearbox=self.gearbox[1:] + (bits,))
        if t % 4 == 0:
            self.clock_div4(t // 4)

    def clock_div4(self, k):
        group = k - 3
        burst, ended = self.burst, self.ended
        start = 0
        for candidate in self.controller.bursts:
            if candidate.start == group:
                burst, ended, start = candidate, False, 1

        valid = int(burst is not None and not ended)
        end = 0
        if valid:
            event = self.slicer.los_event
            if event is not None and event[0] is burst and event[1] // 4 == group - burst.start:
                end, ended = 1, True
            if any(b.start == group + 1 for b in self.controller.bursts):
                end = 1
        data = sum(bits << (20 * k) for k, bits in enumerate(self.gearbox)) if valid else 0
        self.load(burst=burst, ended=ended, valid=valid, start=start, end=end, data=data)


# ============================================================================
# Top level
# ============================================================================

class Rxdsp:
    def __init__(self, tap_count=5):
        self.tap_count = tap_count
        self.registers = RegisterFile(tap_count)
        self.memories = {"taps": Memory("taps", 64),
                         "thresholds": Memory("thresholds", 32),
                         "statistics": Memory("statistics", 64)}
        self.align = Align(tap_count)
        self.equalizer = Equalizer(tap_count)
        self.slicer = Slicer(self.registers)
        self.adapt = Adapt(self.registers, tap_count)
        self.controller = BurstController(self.registers, self.memories, self.adapt,
                                          self.slicer)
        self.framer = Framer(self.controller, self.slicer)
        self.apb = Apb(self.registers, self.memories, self.controller)
        self.units = (self.align, self.equalizer, self.slicer, self.adapt,
                      self.controller, self.framer, self.registers)
        self.probes = []

    def run(self, announcements, words, cycles, lead_in=5, accesses=()):
        """announcements: (cycle, onu, offset); words: 4 * cycles words of
        20 samples; accesses: memory writes (edge, address, data, strobe, tag)
        offered at clk_div4 edges, in order. Returns one (fr, fe) pair per
        clk_div4 cycle"""
        outputs = []
        queue = list(announcements)
        offers = {}
        for edge, address, data, strobe, tag in accesses:
            offers.setdefault(edge, []).append((address, data, strobe, tag))
        zero = (0,) * LANES
        words = [tuple(int(sample) for sample in word) for word in words]

        for t in range(-4 * lead_in, 4 * cycles + 1):
            number = t - 1
            launched = words[number] if 0 <= number < len(words) else zero

            self.align.clock_rx(t, launched)
            self.equalizer.clock_rx(t, self.align, self.adapt)
            self.slicer.clock_rx(t, self.equalizer, self.controller)
            self.adapt.clock_rx(t, self.slicer, self.controller)
            self.framer.clock_rx(t)
            if t % 4 == 0:
                k = t // 4
                offered = [self.apb.offer(k, *access) for access in offers.get(k, ())]
                self.controller.clock_div4(k, self.mac(k, queue), offered)

            for probe in self.probes:
                probe(t, self)
            for unit in self.units:
                unit.commit()

            if t % 4 == 0 and 0 <= t // 4 < cycles:
                framer, controller = self.framer, self.controller
                outputs.append(((framer.end, framer.start, framer.valid, framer.data),
                                (controller.fe_phase, controller.fe_gain)))
        return outputs

    def mac(self, k, queue):
        """The MAC presents an announcement from its cycle, or from the edge
        after the previous transfer, and holds it until its own transfer"""
        bursts = self.controller.bursts
        index = len(bursts)
        if index >= len(queue):
            return None
        cycle, onu, offset = queue[index]
        previous = bursts[-1].accepted if bursts else -1
        presented = max(cycle, previous + 1)
        if k < presented:
            return None
        return onu, offset, presented
