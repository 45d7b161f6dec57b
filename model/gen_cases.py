#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases from the reference model."""

import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dbs_model import (  # noqa: E402
    FRAME_START, GRID, GRID_SETTINGS, LANE, MOTION, POSE, SENSORS,
    SATURATED, CaseError, Model, Sensor, lane_bin, owner, trace_bin,
)

ONE = 1 << 12
MASK32 = 0xFFFFFFFF
RESET_CYCLES = 40

# Least updates per core cycle of a rate frame with every bin passing. meta.hex gives it in
# thousandths, and no more than 4 can be reached at one bin a cycle in each of four lanes.
MINIMUM_RATE = Fraction(5, 2)
RATE_SCALE = 1000
MAX_FRAMES = 16
MAX_EVENTS = 4

# event kinds in meta.hex
CORE_RESET = 1
LINK_RESET = 2
CLOCK_STOP = 6


# Packets

def packet(data):
    return [(int(k == len(data) - 1), value & MASK32) for k, value in enumerate(data)]


def payload(words):
    return [data for _, data in words]


def header(kind, length, sensor=0, junk=0):
    # the sensor field is ignored, so it carries junk too, in grid settings and frame start
    ignored = 0x0FFFFFF0 if kind in (GRID_SETTINGS, FRAME_START) else 0x0CFFFFF0
    return (kind << 28) | (junk & ignored) | (sensor << 24) | length


def motion(sensor, speed, hc, hs, junk=0):
    return packet([
        header(MOTION, 2, sensor, junk),
        speed | (junk & 0xFFFF0000),
        (hc & 0xFFFF) | ((hs & 0xFFFF) << 16),
    ])


def pose(sensor, pos_x, pos_y, side, junk=0):
    return packet([header(POSE, 3, sensor, junk), pos_x, pos_y, side | (junk & 0xFFFFFFFE)])


def lane(sensor, threshold, dlim, doppler_bins, gates, junk=0):
    return packet([
        header(LANE, 2, sensor, junk),
        threshold | (dlim << 16) | (junk & 0xFF000000),
        (doppler_bins // 2 - 1) | ((gates - 1) << 16) | (junk & 0xFF00FF80),
    ])


def grid(next_x, next_y, reserved=0, junk=0):
    return packet([
        header(GRID_SETTINGS, 2, 0, junk),
        (next_x & 0xFFFF) | ((next_y & 0xFFFF) << 16),
        reserved | (junk & 0xFFFF0000),
    ])


def start(timeout=0, junk=0):
    return packet([header(FRAME_START, 1, 0, junk), timeout])


def sensor_packets(index, sensor, junk=0):
    return (motion(index, sensor.speed, sensor.hc, sensor.hs, junk)
            + pose(index, sensor.pos_x, sensor.pos_y, sensor.side, junk)
            + lane(index, sensor.threshold, sensor.dlim, sensor.doppler_bins, sensor.gates, junk))


def setup_packets(sensors, next_origin, timeout=0):
    packets = [sensor_packets(index, sensor) for index, sensor in enumerate(sensors)]
    return packets + [grid(*next_origin), start(timeout)]


def bad_packet(rng):
    """A packet that must be dropped: unknown type, wrong length, or tlast early or late."""
    kind = rng.randint(1, 5)
    length = {1: 2, 2: 3, 3: 2, 4: 2, 5: 1}[kind]
    flaw = rng.randrange(4)
    if flaw == 0:
        kind = rng.choice([0, 6, 7, 9, 12, 15])
    elif flaw == 1:
        length = rng.choice([value for value in range(16) if value != length])
    data = [header(kind, length, rng.randint(0, 3))] + [rng.getrandbits(32) for _ in range(length)]
    if flaw == 2:
        return packet(data[:rng.randint(1, len(data) - 1)])
    if flaw == 3:
        return packet(data + [rng.getrandbits(32) for _ in range(rng.randint(1, 3))])
    return packet(data)


# Spectra

def spectrum(magnitudes):
    """Sensor words of a list of bin magnitudes, with tlast on the last."""
    count = len(magnitudes) // 2
    return [(int(j == count - 1), magnitudes[2 * j] | (magnitudes[2 * j + 1] << 16)) for j in range(count)]


def without_last(words):
    return [(0, data) for _, data in words]


def bins_of(sensor):
    return [(n // sensor.doppler_bins, n % sensor.doppler_bins) for n in range(2 * sensor.words)]


def quiet_spectrum(rng, sensor):
    """Every bin below the lane's threshold."""
    return spectrum([rng.randrange(sensor.threshold) for _ in range(2 * sensor.words)])


def mixed_spectrum(rng, sensor, share, spread=20000):
    """Noise below the threshold with about share percent of the bins above it."""
    top = min(0xFFFF, sensor.threshold + spread)
    magnitudes = []
    for _ in range(2 * sensor.words):
        if sensor.threshold == 0 or rng.randrange(100) < share:
            magnitudes.append(rng.randint(sensor.threshold, top))
        else:
            magnitudes.append(rng.randrange(sensor.threshold))
    return spectrum(magnitudes)


# Geometry, in exact arithmetic so that every machine writes the same files

def fixed(cells):
    """Cells to 12-bit fraction fixed point."""
    return round(Fraction(cells) * ONE)


def norm(vx, vy):
    scale = 1 << 32
    return Fraction(math.isqrt(round((Fraction(vx) ** 2 + Fraction(vy) ** 2) * scale * scale)), scale)


def scaled(vx, vy, length):
    """Integer vector along (vx, vy) of the given length."""
    size = norm(vx, vy)
    return round(Fraction(vx) * length / size), round(Fraction(vy) * length / size)


def random_heading(rng, length):
    while True:
        a, b = rng.randint(-64, 64), rng.randint(-64, 64)
        if a or b:
            return scaled(a, b, length)


def placed_sensor(rng, origin, half, gates, threshold):
    """A sensor inside the window whose arcs mostly stay in view, with every Doppler bin in its limit."""
    ox, oy = origin
    reach = min(7 * ONE, max(ONE // 4, 44 * ONE // gates))
    hc, hs = random_heading(rng, rng.randint(ONE // 4, reach))
    return Sensor(
        speed=min(0xFFFF, rng.randint((1 << 17) // half, (1 << 19) // half)),
        hc=hc,
        hs=hs,
        pos_x=(ox + rng.randint(24, 103)) * ONE + rng.randrange(ONE),
        pos_y=(oy + rng.randint(24, 103)) * ONE + rng.randrange(ONE),
        side=rng.randint(0, 1),
        threshold=threshold,
        dlim=half,
        half_doppler=half,
        gates=gates,
    )


def with_changes(sensor, **changes):
    values = dict(vars(sensor))
    values.update(changes)
    return Sensor(**values)


# Case files

# Each write side leaves reset discarding words up to and including the next
# tlast, so every sensor stream opens with one word that carries tlast alone.
SYNC_WORD = [(1, 0)]

class Case:
    def __init__(self, name, seed, stall=0, gap=0):
        self.name = name
        self.seed = seed
        self.stall = stall
        self.gap = gap
        self.model = Model()
        self.config = []
        self.spectra = [[] for _ in range(SENSORS)]
        self.results = {}
        self.events = []
        self.updates = {}
        self.rate_frames = []
        self.minimum_rate = None
        self.leads = {}

    @property
    def frame_number(self):
        return len(self.config) - 1

    @property
    def origin(self):
        return self.model.origin

    def moved(self, x, y):
        return self.origin[0] + x, self.origin[1] + y

    def configure(self, packets):
        section = [word for words in packets for word in words]
        self.config.append(section)
        return self.model.configure(section)

    def frame(self, spectra, check=True, link_reset=None, clock_stop=None, core_reset=False):
        for index in range(SENSORS):
            self.spectra[index].append(spectra[index])
        if core_reset:
            self.model.core_reset()
            return None
        result = self.model.run_frame(spectra, link_reset, clock_stop)
        self.updates[self.frame_number] = result.updates
        if check:
            self.results[self.frame_number] = result
        return result

    def event(self, kind, words, cycles=RESET_CYCLES):
        self.events.append(((kind << 24) | (self.frame_number << 16) | words, cycles))

    def files(self):
        frames = len(self.config)
        assert frames <= MAX_FRAMES and len(self.events) <= MAX_EVENTS
        assert all(k in self.updates for k in self.rate_frames)
        assert all(0 <= lead < 1 << 16 for lead in self.leads.values())
        mask = sum(1 << k for k in self.results)
        rates = sum(1 << k for k in set(self.rate_frames))
        minimum = 0 if self.minimum_rate is None else round(self.minimum_rate * RATE_SCALE)
        assert minimum <= 4 * RATE_SCALE and (minimum == 0 or rates)
        spare = [(0, 0)] * (MAX_EVENTS - len(self.events))
        events = [word for word, _ in self.events + spare]
        durations = [cycles for _, cycles in self.events + spare]
        meta = [frames, mask, rates, minimum, self.stall, self.gap, self.seed] + events + durations + [0]
        meta += [self.updates.get(k, 0) for k in range(MAX_FRAMES)]
        meta += [self.leads.get(k, 0) for k in range(MAX_FRAMES)]

        files = {"meta.hex": "".join(f"{value:08x}\n" for value in meta)}
        files["cfg.hex"] = stream_text(self.config)
        for index in range(SENSORS):
            files[f"sen{index}.hex"] = stream_text(self.spectra[index], lead=SYNC_WORD)
        files["rd.hex"] = "".join(f"{beat:016x}\n" for k in sorted(self.results) for beat in self.results[k].beats)
        files["status.hex"] = "".join(f"{self.results[k].status:04x}\n" for k in sorted(self.results))
        return files


def stream_text(sections, lead=()):
    lines = []
    for number, section in enumerate(sections):
        lines.append(f"{(2 << 32) | number:09x}")
        if number == 0:
            section = list(lead) + list(section)
        lines += [f"{(last << 32) | data:09x}" for last, data in section]
    lines.append(f"{4 << 32:09x}")
    return "\n".join(lines) + "\n"


def ordinary_frame(case, rng, shapes, next_origin, quiet=(), timeout=0):
    """Placed sensors of the given (D / 2, G) with mixed spectra; sensors in quiet stay below threshold."""
    sensors = [placed_sensor(rng, case.origin, half, gates, 2000) for half, gates in shapes]
    case.configure(setup_packets(sensors, next_origin, timeout))
    return [quiet_spectrum(rng, sensor) if index in quiet else mixed_spectrum(rng, sensor, 40, 4000)
            for index, sensor in enumerate(sensors)]


# Cases

def workload():
    """Every bin of four corner radars passes for three whole frames. Frame 1 gives the update rate."""
    case = Case("workload", seed=101)
    rng = random.Random(101)
    gates, doppler_bins = 32, 64

    # A car of 18 x 7 cells (0.25 m each) at 8 cells/s in a gentle left turn, 0.125 s a frame.
    # Radars sit at the corners, given as (forward, left) from the car's center and the side they watch.
    mounts = [(9, Fraction(7, 2), 0), (9, -Fraction(7, 2), 1), (-9, Fraction(7, 2), 0), (-9, -Fraction(7, 2), 1)]
    center = [Fraction(6430, 100), Fraction(6470, 100)]
    heading = (Fraction(4, 5), Fraction(3, 5))
    turn = (Fraction(9999, 10001), Fraction(200, 10001))
    speed, yaw, period = 8, Fraction(16, 100), Fraction(1, 8)
    bin_width = Fraction(20, doppler_bins)

    # curbs, a pole and three parked cars, as (forward, left) segments from the car's first place
    segments = [((-40, 14), (60, 14)), ((-40, -14), (60, -14)), ((-8, -11), (-8, -11))]
    for front, back, near, far in [(14, 32, 7, 12), (-30, -12, 7, 12), (20, 38, -12, -7)]:
        segments += [((front, near), (back, near)), ((front, far), (back, far)),
                     ((front, near), (front, far)), ((back, near), (back, far))]
    scene = set()
    for (u0, l0), (u1, l1) in segments:
        steps = 4 * max(abs(u1 - u0), abs(l1 - l0), 1)
        for k in range(steps + 1):
            u = u0 + Fraction((u1 - u0) * k, steps)
            l = l0 + Fraction((l1 - l0) * k, steps)
            x = center[0] + u * heading[0] - l * heading[1]
            y = center[1] + u * heading[1] + l * heading[0]
            scene.add((math.floor(x), math.floor(y)))

    for _ in range(3):
        sensors = []
        for forward, left, side in mounts:
            vx, vy = speed - yaw * left, yaw * forward
            world_vx = vx * heading[0] - vy * heading[1]
            world_vy = vx * heading[1] + vy * heading[0]
            hc, hs = scaled(world_vx, world_vy, ONE)
            sensors.append(Sensor(
                speed=round((1 << 18) * bin_width / norm(world_vx, world_vy)),
                hc=hc,
                hs=hs,
                pos_x=fixed(center[0] + forward * heading[0] - left * heading[1]),
                pos_y=fixed(center[1] + forward * heading[1] + left * heading[0]),
                side=side,
                threshold=0,
                dlim=doppler_bins // 2,
                half_doppler=doppler_bins // 2,
                gates=gates,
            ))

        # the grid follows the car
        center[0] += speed * period * heading[0]
        center[1] += speed * period * heading[1]
        heading = (heading[0] * turn[0] - heading[1] * turn[1], heading[0] * turn[1] + heading[1] * turn[0])
        next_origin = (math.floor(center[0]) - GRID // 2, math.floor(center[1]) - GRID // 2)
        case.configure(setup_packets(sensors, next_origin))

        spectra = []
        for sensor in sensors:
            magnitudes = []
            for gate, doppler in bins_of(sensor):
                trace = trace_bin(sensor, gate, doppler)
                echo = (trace.cx, trace.cy) in scene
                magnitudes.append(rng.randint(4000, 12000) if echo else rng.randint(20, 250))
            spectra.append(spectrum(magnitudes))
        result = case.frame(spectra)
        assert result.updates == gates * doppler_bins * SENSORS
    case.rate_frames = [1]
    case.minimum_rate = MINIMUM_RATE
    return case


def random_frames():
    """Random settings, spectra, dropped packets and origin moves, with readout stalls and source gaps."""
    case = Case("random", seed=202, stall=30, gap=25)
    rng = random.Random(202)
    moves = [(1, -1), (0, 0), (-127, 127), (128, -300), (40, -7)]
    halves = [1, 2, 3, 4, 8, 16, 24, 32, 64, 128]

    for number, move in enumerate(moves):
        # Sensor 3 keeps its reset settings in frame 0, and later frames resend a random part.
        packets = []
        for index in range(SENSORS):
            if number == 0 and index == 3:
                continue
            half = rng.choice(halves)
            gates = rng.randint(max(1, 40 // half), min(256, max(1, 600 // half)))
            threshold = rng.choice([0, rng.randint(1, 3000), rng.randint(1, 30000)])
            sensor = placed_sensor(rng, case.origin, half, gates, threshold)
            sensor.dlim = rng.randint(0, min(255, half + 8))
            if number == 0 or rng.randrange(2):
                packets.append(motion(index, sensor.speed, sensor.hc, sensor.hs, rng.getrandbits(32)))
            if number == 0 or rng.randrange(2):
                packets.append(pose(index, sensor.pos_x, sensor.pos_y, sensor.side, rng.getrandbits(32)))
            if number == 0 or rng.randrange(3):
                packets.append(lane(index, sensor.threshold, sensor.dlim, sensor.doppler_bins, sensor.gates,
                                    rng.getrandbits(32)))
        if rng.randrange(3) == 0:
            packets.append(bad_packet(rng))
        rng.shuffle(packets)

        # no grid settings packet means no move
        junk = rng.getrandbits(32)
        if move != (0, 0):
            packets.append(grid(*case.moved(*move), rng.getrandbits(16), junk))
        packets.append(start(rng.choice([0, 60000]), junk))
        settings = case.configure(packets)

        # one spectrum in ten ends early and one runs long
        spectra = []
        for sensor in settings.sensors:
            words = mixed_spectrum(rng, sensor, rng.randint(10, 90))
            shape = rng.randrange(10)
            if shape == 0 and len(words) > 1:
                cut = rng.randrange(len(words) - 1)
                words = words[:cut] + [(1, words[cut][1])]
            elif shape == 1:
                words = without_last(words) + spectrum([rng.randrange(0x10000) for _ in range(2 * rng.randint(1, 6))])
            spectra.append(words)
        case.frame(spectra)
    return case


def saturation():
    """Four lanes meet on one cell past 65535, cells at 65535 take 0 and 1, and scrolls of 0, 1, 127 and 128 or more."""
    case = Case("saturation", seed=303)
    rng = random.Random(303)
    gates, half = 16, 16

    # With speed 0 every bin of a gate lands on one cell, one cell further on per gate.
    def converging(target):
        tx, ty = target
        starts = [(tx - 8, ty, -ONE, 0), (tx + 8, ty, ONE, 0), (tx, ty - 8, 0, ONE), (tx, ty + 8, 0, -ONE)]
        return [Sensor(speed=0, hc=hc, hs=hs, pos_x=x * ONE + ONE // 2, pos_y=y * ONE + ONE // 2,
                       threshold=0, dlim=half, half_doppler=half, gates=gates) for x, y, hs, hc in starts]

    def line(low, high, meeting=(0, 0), first=None):
        """Gate 8 from the meeting range, gate 0 from first if given, the others from low to high."""
        magnitudes = []
        for gate in range(gates):
            for doppler in range(2 * half):
                if gate == 8:
                    magnitudes.append(rng.randint(*meeting))
                elif gate == 0 and first is not None:
                    magnitudes.append(first[doppler])
                else:
                    magnitudes.append(rng.randint(low, high))
        return spectrum(magnitudes)

    exact = [2048] * 31 + [2047]
    over = [2048] * 32
    zero = [0] * 32
    plus_one = [0] * 31 + [1]

    # frame 0: the lanes meet at (8, 0), cell (16, 0) ends at exactly 65535 and (0, 0) one above
    case.configure(setup_packets(converging((8, 0)), (0, 0)))
    result = case.frame([line(0, 400, (1500, 4000), over), line(0, 400, (1500, 4000), exact),
                         line(0, 400, (1500, 4000)), line(0, 400, (1500, 4000))])
    assert result.grid[0][16] == 0xFFFF and result.grid[0][8] == 0xFFFF and result.grid[0][0] == 0xFFFF

    # frame 1: zero increments to cells at 65535 flag nothing
    case.configure([grid(1, -127), start()])
    result = case.frame([line(0, 300, first=zero), line(0, 300, first=zero), line(0, 300), line(0, 300)])
    assert result.status == 0

    # frame 2: origin (1, -127) keeps row 0 but not column 0, and an increment of 1 to (16, 0) saturates
    case.configure([grid(201, -257), start()])
    result = case.frame([line(0, 200, first=zero), line(0, 200, first=plus_one), line(0, 200), line(0, 200)])
    assert result.grid[0][0] == 0 and result.grid[8][8] == 0 and result.grid[0][16] == 0xFFFF
    assert result.status == 1 << 10

    # frame 3: the move of 200 and -130 has cleared the whole grid
    case.configure(setup_packets(converging((260, -200)), (201, -257)))
    result = case.frame([line(0, 300, (0, 300)) for _ in range(SENSORS)])
    assert result.status == 0
    return case


def config():
    """Dropped packets of every kind, short and long spectra, and reserved bits that change nothing."""
    case = Case("config", seed=404)
    rng = random.Random(404)
    sensors = [
        Sensor(speed=9000, hc=scaled(3, 1, 3 * ONE // 2)[0], hs=scaled(3, 1, 3 * ONE // 2)[1],
               pos_x=fixed(Fraction(61, 2)), pos_y=fixed(Fraction(161, 4)), side=0,
               threshold=500, dlim=12, half_doppler=16, gates=8),
        Sensor(speed=6000, hc=scaled(-1, 2, 2 * ONE)[0], hs=scaled(-1, 2, 2 * ONE)[1],
               pos_x=fixed(Fraction(363, 4)), pos_y=fixed(Fraction(41, 2)), side=1,
               threshold=0, dlim=32, half_doppler=32, gates=4),
        Sensor(speed=30000, hc=0, hs=-ONE, pos_x=60 * ONE, pos_y=fixed(Fraction(201, 2)), side=0,
               threshold=1000, dlim=8, half_doppler=8, gates=16),
    ]
    s0, s1, s2 = sensors

    # frame 0: sensor 3 keeps its reset settings (G = 1, D = 2), and each flawed packet comes
    # after the good one that it would overwrite
    case.configure([
        packet([header(0, 2), rng.getrandbits(32), rng.getrandbits(32)]),
        sensor_packets(0, s0),
        pose(1, s1.pos_x, s1.pos_y, s1.side),
        packet([header(POSE, 2, 1)] + payload(pose(1, 10 * ONE, 10 * ONE, 0))[1:]),
        motion(1, s1.speed, s1.hc, s1.hs),
        lane(1, s1.threshold, s1.dlim, s1.doppler_bins, s1.gates),
        lane(2, s2.threshold, s2.dlim, s2.doppler_bins, s2.gates),
        packet(payload(lane(2, 0, 255, 16, 8))[:2]),
        motion(2, s2.speed, s2.hc, s2.hs),
        packet(payload(motion(2, 100, ONE, 0) + grid(50, 50))),
        pose(2, s2.pos_x, s2.pos_y, s2.side),
        packet([header(9, 0)]),
        grid(3, -2, 0xBEEF),
        packet([header(FRAME_START, 1)]),
        start(),
    ])
    result = case.frame([
        mixed_spectrum(rng, s0, 50)[:99] + [(1, rng.getrandbits(32))],
        without_last(mixed_spectrum(rng, s1, 50)) + spectrum([60000] * 10),
        mixed_spectrum(rng, s2, 50),
        spectrum([40000, 1234]),
    ])
    assert result.status & 0x3F0 == 0x130 and result.grid[0][0] == 1234

    # frame 1: a frame start alone, so every register holds; its timeout is never reached
    settings = case.configure([start(60000)])
    result = case.frame([mixed_spectrum(rng, sensor, 50) for sensor in settings.sensors])
    assert result.status & 0x3FF == 0

    # frame 2: a lane settings packet without tlast swallows a good grid settings packet;
    # sensor 3 gets D = 256 and sensor 2 D = 2
    s3 = Sensor(speed=20000, hc=ONE, hs=0, pos_x=fixed(Fraction(135, 2)), pos_y=fixed(Fraction(117, 2)), side=1,
                threshold=0, dlim=200, half_doppler=128, gates=2)
    settings = case.configure([
        packet(payload(lane(0, 100, 16, 32, 8) + grid(-5, 7))),
        sensor_packets(3, s3, rng.getrandbits(32)),
        lane(2, 0, 1, 2, 100, rng.getrandbits(32)),
        start(0, rng.getrandbits(32)),
    ])
    assert (settings.next_x, settings.next_y) == (3, -2)
    result = case.frame([
        without_last(mixed_spectrum(rng, settings.sensors[0], 50)) + [(1, rng.getrandbits(32))],
        [(1, rng.getrandbits(32))],
        mixed_spectrum(rng, settings.sensors[2], 50),
        mixed_spectrum(rng, settings.sensors[3], 50),
    ])
    assert result.status & 0x3F0 == 0x130

    # frame 3: clean, with every reserved bit set
    settings = case.configure([grid(-60, 70, 0xFFFF), lane(1, 0, 4, 8, 2), start()])
    result = case.frame([mixed_spectrum(rng, sensor, 50) for sensor in settings.sensors])
    assert result.status & 0x3FF == 0
    return case


# Each sensor offers its spectrum for this many core cycles before the frame start packet is sent.
# Its link fills the 512-word staging FIFO in about 615 of them, so every lane starts on a full FIFO.
SCENE_LEAD = 1500

# Corner radars around the middle of cell (64, 64), in 1/4096 cells. With +x as forward, sensor i
# sits at the rear for even i and at the front for odd i, on the left for i < 2 and on the right
# for i >= 2.
SCENE_POSES = [(272384 if index & 1 else 256000, 280576 if index < 2 else 247808, index & 1)
               for index in range(SENSORS)]


def corner_scene(case, rng, half, gates, hc, hs, poses):
    """One frame of four corner radars with every bin passing, each a spectrum of magnitudes 0 to 39,
    whose Doppler bins span c from -16384 to 16384."""
    sensors = [Sensor(speed=(1 << 18) // half, hc=hc, hs=hs, pos_x=x, pos_y=y, side=side,
                      threshold=0, dlim=half + 1, half_doppler=half, gates=gates) for x, y, side in poses]
    case.configure(setup_packets(sensors, (0, 0)))
    result = case.frame([spectrum([rng.randint(0, 39) for _ in range(2 * sensor.words)]) for sensor in sensors])
    assert result.updates == SENSORS * gates * 2 * half
    case.rate_frames.append(case.frame_number)
    case.leads[case.frame_number] = SCENE_LEAD
    return result


def hotspot():
    """All four lanes send every bin to partition 0, in runs to one cell, through both banks. Frames 2 and 3
    are two scenes of four corner radars with every bin passing, which give the update rate."""
    case = Case("hotspot", seed=505)
    rng = random.Random(505)

    # Speed 0 puts a whole gate on one cell. Two rows per gate keep y even, and a drift of at
    # most 3 cells keeps x[2] at 0, so every cell is in partition 0. Lanes 0 and 2 share cells.
    columns = [(40 * ONE, -192), (41 * ONE + ONE // 2, 0), (40 * ONE, -192), (84 * ONE - 1, 192)]
    for half in (4, 16):
        sensors = [Sensor(speed=0, hc=2 * ONE, hs=hs, pos_x=x, pos_y=ONE // 2,
                          threshold=0, dlim=half, half_doppler=half, gates=64) for x, hs in columns]
        case.configure(setup_packets(sensors, (0, 0)))
        result = case.frame([spectrum([rng.randint(0, 600) for _ in range(2 * sensor.words)]) for sensor in sensors])
        cells = [(x, y) for y in range(GRID) for x in range(GRID) if result.grid[y][x]]
        assert all(owner(x, y)[0] == 0 for x, y in cells) and result.updates == 4 * 128 * half

    # scene A: D = 128, G = 128, 0.10 cells a range gate along +x
    corner_scene(case, random.Random(1414), 64, 128, 410, 0, SCENE_POSES)

    # scene B: D = 256, G = 64, 0.20 cells a range gate along +y
    corner_scene(case, random.Random(1515), 128, 64, 0, 819, SCENE_POSES)
    case.minimum_rate = MINIMUM_RATE
    return case


# Poses whose arcs come back to a word of one bank within a few bins, found by a search over
# headings, speeds and positions with the origin at 0.
PATTERN_POSES = {
    "odd": Sensor(speed=62069, hc=223, hs=669, pos_x=270664, pos_y=273521, side=0, half_doppler=1, gates=256),
    "short": Sensor(speed=31722, hc=1404, hs=-156, pos_x=254283, pos_y=267478, side=0, half_doppler=2, gates=200),
    "long": Sensor(speed=8020, hc=-2719, hs=-286, pos_x=262484, pos_y=246297, side=0, half_doppler=3, gates=133),
    "wide": Sensor(speed=65535, hc=672, hs=-530, pos_x=274639, pos_y=252397, side=1, half_doppler=5, gates=80),
    "back": Sensor(speed=65535, hc=-687, hs=491, pos_x=263393, pos_y=246096, side=0, half_doppler=2, gates=200),
}
SPACINGS = [(first, second) for first in range(1, 5) for second in range(1, 5)]
PATTERN_THRESHOLD = 1000
PATTERN_GAP = 24


def word_labels(sensor, origin):
    """(partition, bank, address) of each bin of a spectrum with every magnitude at 65535."""
    labels = []
    for gate, doppler in bins_of(sensor):
        cell = lane_bin(sensor, origin, gate, doppler, 0xFFFF)
        labels.append(None if cell is None else owner(*cell)[:3])
    return labels


def patterns(labels):
    """Start bins of W, X, W triples in one bank, by their two spacings."""
    found = {}
    for first, second in SPACINGS:
        for n in range(len(labels) - first - second):
            w, x, again = labels[n], labels[n + first], labels[n + first + second]
            if w and x and w == again and x[:2] == w[:2] and x != w:
                found.setdefault((first, second), []).append(n)
    return found


def spread(found):
    """One triple of as many spacings as fit without overlap, then more that stand PATTERN_GAP bins apart."""
    kinds = sorted(found, key=lambda kind: len(found[kind]))
    best = []

    def clear(n, spacing, chosen, gap):
        return all(n + sum(spacing) + gap <= other or other + sum(kind) + gap <= n for other, kind in chosen)

    def search(index, chosen):
        nonlocal best
        if len(chosen) > len(best):
            best = list(chosen)
        if index == len(kinds) or len(chosen) + len(kinds) - index <= len(best):
            return
        for n in found[kinds[index]][:16]:
            if clear(n, kinds[index], chosen, 2):
                search(index + 1, chosen + [(n, kinds[index])])
        search(index + 1, chosen)

    search(0, [])
    chosen = best
    for kind in kinds:
        for n in found[kind]:
            if clear(n, kind, chosen, PATTERN_GAP):
                chosen.append((n, kind))
                break
    return chosen


def pattern_frame(case, rng, names, next_origin):
    """Each lane sends W, X, W triples, kept apart by bins below the threshold."""
    ox, oy = case.origin
    sensors = [with_changes(PATTERN_POSES[name], threshold=PATTERN_THRESHOLD, dlim=255,
                            pos_x=PATTERN_POSES[name].pos_x + ox * ONE, pos_y=PATTERN_POSES[name].pos_y + oy * ONE)
               for name in names]
    case.configure(setup_packets(sensors, next_origin))

    spectra = []
    covered = set()
    for sensor in sensors:
        chosen = spread(patterns(word_labels(sensor, case.origin)))
        covered |= {spacing for _, spacing in chosen}
        passing = {n + offset for n, (first, second) in chosen for offset in (0, first, first + second)}
        magnitudes = [rng.randint(PATTERN_THRESHOLD, 9000) if n in passing else rng.randrange(PATTERN_THRESHOLD)
                      for n in range(2 * sensor.words)]
        spectra.append(spectrum(magnitudes))
    return case.frame(spectra), covered


# Sequences at one bank's input from the bank pipeline model, as bin offsets and the word of
# each bin (0 and 1 are two words of the bank). Pairs at 2, 3 and 4 wait on the read stage, the
# capture stage and the write-back, and the last update of every sequence leaves the merge
# register with nothing behind it. The saturating pair and X, X, Y go first, because only the
# near gates of a moving lane keep a whole gate in one cell or one partition.
SEQUENCES = [("saturating", (0, 1), (0, 0)), ("ahead", (0, 2, 3), (0, 0, 1))] + [
    ("pair", (0, distance), (0, 0)) for distance in range(1, 6)
] + [("run", (0, 1, 2), (0, 0, 0)), ("single", (0,), (0,))]

# Following a word in the read stage as if it were the previous issue goes wrong only when
# another word passes through the merge register in between. The RTL's merge register keeps its
# word while nothing merges, so W, W at spacing 2 does not show it, but W, X, W at spacing 1 and 1
# on an idle bank does. A lane with two Doppler bins a gate alternates between two arcs, which
# gives the odd spacings.
ALTERNATING = [("between", (0, first, first + second), (0, 1, 0))
               for first, second in [(1, 1), (1, 3), (3, 1), (3, 3)]]


def cell_labels(sensor, origin):
    """Grid cell of each bin of a spectrum with every magnitude at 65535, or None."""
    return [lane_bin(sensor, origin, gate, doppler, 0xFFFF) for gate, doppler in bins_of(sensor)]


def fits(cells, n, sequence, partition, spread):
    """Whether the bins of the sequence starting at bin n land as it needs in one bank of the partition."""
    name, offsets, words = sequence
    if n + offsets[-1] >= len(cells):
        return False
    taken = [cells[n + offset] for offset in offsets]
    if None in taken:
        return False
    labels = [owner(*cell) for cell in taken]
    if any(label[:2] != (partition, labels[0][1]) for label in labels):
        return False
    for first, word in zip(labels, words):
        for second, other in zip(labels, words):
            if (first[2] == second[2]) != (word == other):
                return False

    # a moving lane takes its pairs and runs across two or more cells of their word
    first_word = {cell for cell, word in zip(taken, words) if word == 0}
    if name == "saturating":
        return len(first_word) == 1
    if spread and name in ("pair", "run"):
        return len(first_word) > 1
    return True


def place_sequences(cells, sequences, partition, spread):
    """Start bin of each sequence in order, PATTERN_GAP bins apart, the single update in a word of its own."""
    placed = []
    used = set()
    n = 0
    for sequence in sequences:
        name, offsets, _ = sequence
        while not fits(cells, n, sequence, partition, spread) or (name == "single" and owner(*cells[n])[:3] in used):
            n += 1
            if n >= len(cells):
                raise CaseError(f"no place for sequence {name} in partition {partition}")
        placed.append((n, sequence))
        used |= {owner(*cells[n + offset])[:3] for offset in offsets}
        n += offsets[-1] + 1 + PATTERN_GAP
    return placed


def sequence_frame(case, rng):
    """Lanes 0 to 2 walk up 4 rows a gate through one bank of their own partition and send the model's
    sequences there, and lane 3 sends W, X, W to partition 3."""
    ox, oy = case.origin
    sensors = []
    for index in range(3):
        # partition {y[0], x[2]} = index, in bank 0 for lane 0 and bank 1 for lanes 1 and 2
        row = 2 * min(index, 1) + (index >> 1)
        column = 4 * (index & 1) + 2
        x = ox + 36 + (column - ox - 36) % 8
        y = oy + (row - oy) % 4
        sensors.append(Sensor(speed=1200 * (index & 1), hc=4 * ONE, hs=0, pos_x=x * ONE,
                              pos_y=fixed(y + Fraction(1, 2)), threshold=PATTERN_THRESHOLD, dlim=255,
                              half_doppler=8, gates=32))

    # two arcs that part by a cell every 32 gates, so from gate 145 on they cross neighbouring words of a row
    x = ox + 64 + (4 - ox) % 8
    y = oy + 64 + (1 - oy) % 4
    sensors.append(Sensor(speed=32768, hc=ONE // 4, hs=0, pos_x=fixed(x + Fraction(1, 2)),
                          pos_y=fixed(y + Fraction(1, 2)), threshold=PATTERN_THRESHOLD, dlim=255,
                          half_doppler=1, gates=256))
    case.configure(setup_packets(sensors, case.origin))

    # Every passing bin of a lane lands in the lane's own partition, so no two lanes meet at a
    # crossbar output and each sequence reaches its bank with the spacing it has at the lane.
    spectra = []
    for index, sensor in enumerate(sensors):
        sequences = ALTERNATING if index == 3 else SEQUENCES
        placed = place_sequences(cell_labels(sensor, case.origin), sequences, index, sensor.speed > 0)
        magnitudes = [rng.randrange(PATTERN_THRESHOLD) for _ in range(2 * sensor.words)]
        for n, (name, offsets, _) in placed:
            low, high = (33000, 0xFFFF) if name == "saturating" else (PATTERN_THRESHOLD, 9000)
            for offset in offsets:
                magnitudes[n + offset] = rng.randint(low, high)
        spectra.append(spectrum(magnitudes))
    return case.frame(spectra)


# A run to one word whose second update waits on the read stage and whose third arrives while the
# second waits. Once the word is written the second reads it, and the third must follow it, which
# it knows only from the same-word bit of their pair of queue slots.
WAITING_RUN = ("waiting run", (0, 2, 3), (0, 0, 0))


def bank_one_frame(case, rng):
    """Lane 0 sends the pipeline model's sequences and waiting runs to bank 1 of partition 0, the other
    lanes stay below the threshold."""
    ox, oy = case.origin
    x = ox + 36 + (2 - ox - 36) % 8
    y = oy + (2 - oy) % 4
    walk = Sensor(speed=0, hc=4 * ONE, hs=0, pos_x=x * ONE, pos_y=fixed(y + Fraction(1, 2)),
                  threshold=PATTERN_THRESHOLD, dlim=255, half_doppler=8, gates=32)
    quiet = [with_changes(walk, pos_x=walk.pos_x + 8 * ONE * index) for index in range(1, SENSORS)]
    case.configure(setup_packets([walk] + quiet, case.origin))

    sequences = [WAITING_RUN] + SEQUENCES[:-1] + [WAITING_RUN, WAITING_RUN] + SEQUENCES[-1:]
    placed = place_sequences(cell_labels(walk, case.origin), sequences, 0, False)
    assert all(owner(*lane_bin(walk, case.origin, *bins_of(walk)[n], 0xFFFF))[:2] == (0, 1) for n, _ in placed)
    magnitudes = [rng.randrange(PATTERN_THRESHOLD) for _ in range(2 * walk.words)]
    for n, (name, offsets, _) in placed:
        low, high = (33000, 0xFFFF) if name == "saturating" else (PATTERN_THRESHOLD, 9000)
        for offset in offsets:
            magnitudes[n + offset] = rng.randint(low, high)
    spectra = [spectrum(magnitudes)] + [quiet_spectrum(rng, sensor) for sensor in quiet]
    return case.frame(spectra)


def hazards():
    """W, X, W to one bank at spacings of 1 to 4, distinct words into one bank, a bank's only update, and the
    pipeline model's sequences."""
    case = Case("hazards", seed=606)
    rng = random.Random(606)

    # frame 0: triples from all four lanes; the move keeps x a multiple of 4, which keeps every
    # word relation of the poses
    _, covered = pattern_frame(case, rng, ["odd", "short", "long", "wide"], (256, 0))

    # frame 1: lanes walk up 4 rows a gate through one bank, one update every two bins, and
    # lane 3 ends with one bin on its own in another bank
    ox, oy = case.origin
    walks = [Sensor(speed=0, hc=4 * ONE, hs=0, pos_x=fixed(ox + Fraction(x, 2)), pos_y=fixed(oy + Fraction(1, 2)),
                    threshold=PATTERN_THRESHOLD, dlim=0, half_doppler=1, gates=32) for x in (5, 21, 37)]
    walk_bank = owner(*lane_bin(walks[0], case.origin, 0, 1, 0xFFFF))[:2]
    lone, cell = None, None
    for speed in range(0xFFFF, 0, -1):
        lone = Sensor(speed=speed, hc=-4 * ONE, hs=0, pos_x=fixed(ox + Fraction(53, 2)),
                      pos_y=fixed(oy + Fraction(1, 2)), side=1, threshold=PATTERN_THRESHOLD, dlim=1,
                      half_doppler=1, gates=32)
        cell = lane_bin(lone, case.origin, 31, 0, 0xFFFF)
        if cell and owner(*cell)[:2] != walk_bank and (cell[0] - ox) % GRID > 32:
            break

    # the next origin clears the lone cell's column and keeps the walks
    clear = -(-(GRID - (cell[0] - ox) % GRID) // 4) * 4
    case.configure(setup_packets(walks + [lone], case.moved(-clear, 0)))
    spectra = []
    for sensor in walks + [lone]:
        magnitudes = []
        for gate, doppler in bins_of(sensor):
            passing = doppler == 1 or (sensor is lone and gate == 31)
            magnitudes.append(rng.randint(PATTERN_THRESHOLD, 9000) if passing else rng.randrange(PATTERN_THRESHOLD))
        spectra.append(spectrum(magnitudes))
    result = case.frame(spectra)
    banks = {}
    for y in range(GRID):
        for x in range(GRID):
            if result.grid[y][x]:
                banks.setdefault(owner(x, y)[:2], []).append((x, y))
    assert banks[owner(*cell)[:2]] == [cell] and len(banks[walk_bank]) == 128

    # frame 2: more triples, some in the lone cell's bank, which must not bring back its old word
    result, more = pattern_frame(case, rng, ["back", "short", "long", "odd"], case.origin)
    assert result.grid[cell[1]][cell[0]] == 0
    assert any(owner(x, y)[:2] == owner(*cell)[:2] and result.grid[y][x] for y in range(GRID) for x in range(GRID))
    assert covered | more == set(SPACINGS)

    # frame 3: the pipeline model's sequences, each lane in a bank of its own partition
    result = sequence_frame(case, rng)
    assert result.status == 1 << SATURATED

    # frame 4: the same sequences and waiting runs in bank 1 of partition 0
    result = bank_one_frame(case, rng)
    assert result.status == 1 << SATURATED
    return case


def core_reset():
    """A core reset in frame 1 while sensor 0 waits between spectra and sensors 1 to 3 are inside theirs."""
    case = Case("core_reset", seed=707)
    rng = random.Random(707)
    shapes = [(8, 25)] * SENSORS

    case.frame(ordinary_frame(case, rng, shapes, case.moved(2, -1)))

    # frame 1 has no readout, and frame 2 starts from reset settings and an empty grid
    spectra = ordinary_frame(case, rng, [(8, 4)] + [(16, 25)] * 3, case.moved(130, 0))
    case.event(CORE_RESET, 200)
    case.frame(spectra, core_reset=True)

    case.frame(ordinary_frame(case, rng, shapes, case.moved(-1, 3)))
    case.configure([grid(*case.moved(0, 0)), start()])
    case.frame([mixed_spectrum(rng, sensor, 40, 4000) for sensor in case.model.settings.sensors])
    return case


def link_resets():
    """Each link reset alone in mid-spectrum, link i in frame i + 1."""
    case = Case("link_resets", seed=808)
    rng = random.Random(808)
    shapes = [(8, 36)] * SENSORS
    moves = [(1, 2), (130, -5), (-200, 9), (3, 128), (-129, -129), (0, 0)]

    # The reset sensor's bins all stay below threshold, so its frame is exact however much of
    # the spectrum its lane took.
    for number, move in enumerate(moves):
        reset = [number - 1] if 1 <= number <= SENSORS else []
        spectra = ordinary_frame(case, rng, shapes, case.moved(*move), quiet=reset)
        for index in reset:
            case.event(LINK_RESET + index, 144)
        case.frame(spectra, link_reset={index: 0 for index in reset})
    return case


def link_stop():
    """Link 2's clock stops in mid-spectrum of frame 1 for longer than the frame timeout."""
    case = Case("link_stop", seed=909)
    rng = random.Random(909)
    shapes = [(8, 36)] * SENSORS

    case.frame(ordinary_frame(case, rng, shapes, case.moved(-2, 1)), check=False)
    spectra = ordinary_frame(case, rng, shapes, case.moved(0, -140), quiet=[2], timeout=5000)
    case.event(CLOCK_STOP + 2, 144, 8000)
    case.frame(spectra, clock_stop={2: 0})
    for move in [(5, 5), (0, 0)]:
        case.frame(ordinary_frame(case, rng, shapes, case.moved(*move)))
    return case


def dead_links():
    """Links 0 to 2 reset and link 3 stopped in one frame, which still ends by its timeout."""
    case = Case("dead_links", seed=1010)
    rng = random.Random(1010)
    shapes = [(8, 36)] * SENSORS

    case.frame(ordinary_frame(case, rng, shapes, case.moved(1, 1)), check=False)
    spectra = ordinary_frame(case, rng, shapes, case.moved(300, 0), quiet=range(SENSORS), timeout=5000)
    for index, words in enumerate([100, 144, 200]):
        case.event(LINK_RESET + index, words)
    case.event(CLOCK_STOP + 3, 120, 8000)
    case.frame(spectra, link_reset={0: 0, 1: 0, 2: 0}, clock_stop={3: 0})
    case.frame(ordinary_frame(case, rng, shapes, case.moved(0, 0)))
    return case


def late_reset():
    """Link 3 is reset six words after its only passing bin, whose update must land before readout."""
    case = Case("late_reset", seed=1111, gap=70)
    rng = random.Random(1111)

    case.frame(ordinary_frame(case, rng, [(8, 16)] * SENSORS, case.moved(3, 0)))

    # Frame 1 is checked on the premise that the passing word reaches lane 3 before the reset.
    # With sources idle 70% of the time the lanes keep up, so its staging FIFO is empty when the
    # word arrives. Sensors 0 to 2 end long before.
    spectra = ordinary_frame(case, rng, [(8, 4)] * 3 + [(8, 32)], case.moved(-150, 7), quiet=[3])
    sensor = case.model.settings.sensors[3]
    bins = bins_of(sensor)
    word = next(j for j in range(150, sensor.words) if lane_bin(sensor, case.origin, *bins[2 * j + 1], 0xFFFF))
    magnitudes = [rng.randrange(sensor.threshold) for _ in bins]
    magnitudes[2 * word + 1] = rng.randint(sensor.threshold, 0xFFFF)
    spectra[3] = spectrum(magnitudes)
    case.event(LINK_RESET + 3, word + 6)
    case.frame(spectra, link_reset={3: word + 1})

    case.frame(ordinary_frame(case, rng, [(8, 16)] * SENSORS, case.moved(0, 0)))
    return case


def held_marker():
    """Lane 1 holds words of its next spectrum when link 1 is reset, so the abort marker waits for a credit."""
    case = Case("held_marker", seed=1212)
    rng = random.Random(1212)

    # Sensor 1 sends the spectra of frames 0 to 2 back to back in frame 0. Lane 1 ends the first
    # one and takes four words of the second into its input buffer, where they wait for frame 1.
    # The link reset comes 160 words into the second spectrum, long after that, so the marker
    # has no credit until frame 1 starts and the third spectrum is written behind it meanwhile.
    first = ordinary_frame(case, rng, [(8, 5)] * SENSORS, case.moved(1, -2))
    case.event(LINK_RESET + 1, len(SYNC_WORD) + 40 + 160)
    case.frame(first)

    # frame 1: lane 1 takes the four held words and then the marker, which ends its spectrum
    held = ordinary_frame(case, rng, [(8, 16), (8, 40), (8, 16), (8, 16)], case.moved(130, 3), quiet=[1])
    case.frame(held, link_reset={1: 0})

    # frame 2: the third spectrum must arrive whole, its first word not lost to the marker
    last = ordinary_frame(case, rng, [(8, 16), (8, 5), (8, 16), (8, 16)], case.moved(-2, 1))
    result = case.frame(last)
    assert result.status & 0x3FF == 0

    # sensor 1's later spectra move into frame 0's section
    for later in (1, 2):
        case.spectra[1][0] += case.spectra[1][later]
        case.spectra[1][later] = []
    return case


CASES = [workload, random_frames, saturation, config, hotspot, hazards,
         core_reset, link_resets, link_stop, dead_links, late_reset, held_marker]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="cases folder, normally tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files in folder and write nothing")
    args = parser.parse_args()

    stale = []
    names = set()
    for make in CASES:
        case = make()
        names.add(case.name)
        folder = args.folder / case.name
        files = case.files()
        for name, text in files.items():
            path = folder / name
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(path)
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        if args.check and folder.is_dir():
            stale += [path for path in sorted(folder.iterdir()) if path.name not in files]
    if args.check and args.folder.is_dir():
        stale += [path for path in sorted(args.folder.iterdir()) if path.is_dir() and path.name not in names]

    if stale:
        for path in stale:
            print(f"{path} differs from the model's output or is not one of its files", file=sys.stderr)
        print(f"{len(stale)} files differ, regenerate them with: python3 model/gen_cases.py {args.folder}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
