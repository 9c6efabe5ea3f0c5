import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import khanka_model as km

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


def make_set(**fields):
    regs = {}
    names = {
        'program': km.ADDR_PROGRAM, 'out_size': km.ADDR_OUT_SIZE,
        'src_last': km.ADDR_SRC_LAST, 'start_x': km.ADDR_START_X,
        'start_y': km.ADDR_START_Y, 'step_xx': km.ADDR_STEP_XX,
        'step_yx': km.ADDR_STEP_YX, 'step_xy': km.ADDR_STEP_XY,
        'step_yy': km.ADDR_STEP_YY,
    }
    for name, value in fields.items():
        if name == 'mirrors':
            for m, (a, b, c) in enumerate(value):
                regs[km.ADDR_MIRROR + 4 * m] = a & 0xFFFF
                regs[km.ADDR_MIRROR + 4 * m + 1] = b & 0xFFFF
                regs[km.ADDR_MIRROR + 4 * m + 2] = c & km.MASK32
        else:
            regs[names[name]] = value & km.MASK32
    return km.CoefficientSet(regs)


def load_case(name):
    return km.case_set(km.parse_case(os.path.join(CASES, name + '.hex')))


class AddressGenerator(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(km.round_coordinate(0x00000800), 1)
        self.assertEqual(km.round_coordinate(0x000007FF), 0)
        self.assertEqual(km.round_coordinate(0xFFFFF800), 0)
        self.assertEqual(km.round_coordinate(0xFFFFF7FF), -1)
        self.assertEqual(km.round_coordinate(0xFFFFE800), -1)

    def test_saturation_in_33_bits(self):
        self.assertEqual(km.round_coordinate(0x07FFF000), 32767)
        self.assertEqual(km.round_coordinate(0x07FFF800), 32767)
        self.assertEqual(km.round_coordinate(0x7FFFF800), 32767)
        self.assertEqual(km.round_coordinate(0x7FFFFFFF), 32767)
        self.assertEqual(km.round_coordinate(0x80000000), -32768)
        self.assertEqual(km.round_coordinate(0xF8000000), -32768)
        self.assertEqual(km.round_coordinate(0xF8001000), -32767)

    def test_raster_and_flags(self):
        cs = make_set(out_size=(2 << 16) | 3, start_x=0x10000, start_y=0x20000,
                      step_xx=0x8000, step_yx=0x1000, step_xy=-0x4000, step_yy=0x10000)
        got = list(km.walk(cs))
        want = [
            (16, 32, False, False), (24, 33, False, False), (32, 34, True, False),
            (12, 48, False, False), (20, 49, False, False), (28, 50, True, True),
        ]
        self.assertEqual(got, want)

    def test_wrap(self):
        cs = make_set(out_size=(1 << 16) | 3, start_x=0x7FFFF000, step_xx=0x800)
        self.assertEqual([p[0] for p in km.walk(cs)], [32767, 32767, -32768])

    def test_empty(self):
        self.assertEqual(list(km.walk(make_set(out_size=5))), [])
        self.assertEqual(list(km.walk(make_set(out_size=5 << 16))), [])


class FoldUnit(unittest.TestCase):

    def test_plain_reflection(self):
        self.assertEqual(km.fold_step(-16, 5, (16384, 0, 0)), (16, 5))
        self.assertEqual(km.fold_step(16, 5, (16384, 0, 0)), (16, 5))

    def test_zero_distance_keeps_point(self):
        self.assertEqual(km.fold_step(0, 0, (16384, 16384, 0)), (0, 0))

    def test_tie_rounds_up(self):
        self.assertEqual(km.fold_step(-1, 7, (8192, 0, 0)), (0, 7))
        self.assertEqual(km.fold_step(-3, 7, (8192, 0, 0)), (-1, 7))
        self.assertEqual(km.fold_step(1, 7, (8192, 0, -32768)), (3, 7))

    def test_diagonal(self):
        # mirror x = y through the origin, normal (-1, 1)/sqrt 2
        a = -11585
        b = 11585
        x, y = km.fold_step(40, 8, (a, b, 0))
        self.assertEqual((x, y), (8, 40))

    def test_saturation(self):
        self.assertEqual(km.fold_step(-32768, 0, (32767, 0, 0)), (32767, 0))
        self.assertEqual(km.fold_step(32767, 0, (-32768, 0, 0)), (-32768, 0))
        self.assertEqual(km.fold_step(0, -32768, (0, 32767, 0))[1], 32767)

    def test_length_clamp(self):
        mirrors = [(16384, 0, -16384 * 16 * 4)] + [(0, 16384, 0)] * 3
        for length in range(16):
            cs = make_set(program=length, mirrors=mirrors)
            self.assertEqual(cs.length, min(length, 8))

    def test_ring_matches_sequence(self):
        rng = random.Random(5)
        for _ in range(300):
            mirrors = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
                        rng.randrange(-2 ** 31, 2 ** 31)) for _ in range(4)]
            program = rng.randrange(16) | (rng.randrange(1 << 16) << 16)
            cs = make_set(program=program, mirrors=mirrors)
            x = rng.randrange(-32768, 32768)
            y = rng.randrange(-32768, 32768)
            for stages in (2, 3):
                self.assertEqual(km.fold_ring(x, y, cs, stages), km.fold(x, y, cs))

    def test_passes(self):
        self.assertEqual(make_set(program=0).passes(3), 1)
        self.assertEqual(make_set(program=3).passes(3), 1)
        self.assertEqual(make_set(program=4).passes(3), 2)
        self.assertEqual(make_set(program=4).passes(2), 2)
        self.assertEqual(make_set(program=8).passes(3), 3)
        self.assertEqual(make_set(program=15).passes(2), 4)


class TapGenerator(unittest.TestCase):

    def setUp(self):
        self.cs = make_set(src_last=(13 << 16) | 20)

    def test_inside(self):
        self.assertEqual(km.taps(5 * 16 + 3, 6 * 16 + 9, self.cs), (5, 6, 6, 7, 3, 9))

    def test_left_edge(self):
        self.assertEqual(km.taps(-16, 0, self.cs)[:5], (1, 0, 0, 1, 0))
        self.assertEqual(km.taps(-1, 0, self.cs)[:5], (1, 0, 0, 1, 15))

    def test_right_edge(self):
        self.assertEqual(km.taps(20 * 16 + 8, 0, self.cs)[:5], (20, 19, 0, 1, 8))

    def test_top_edge(self):
        self.assertEqual(km.taps(0, -8, self.cs), (0, 1, 1, 0, 0, 8))

    def test_bottom_edge(self):
        self.assertEqual(km.taps(0, 13 * 16 + 1, self.cs), (0, 1, 13, 12, 0, 1))

    def test_far_outside_clamps(self):
        self.assertEqual(km.taps(32767, -32768, self.cs)[:4], (0, 0, 13, 13))
        self.assertEqual(km.taps(-32768, 32767, self.cs)[:4], (20, 20, 0, 0))

    def test_single_column(self):
        cs = make_set(src_last=(3 << 16) | 0)
        self.assertEqual(km.taps(7, 17, cs), (0, 0, 1, 2, 7, 1))

    def test_neighbours(self):
        rng = random.Random(9)
        for _ in range(2000):
            last = rng.randrange(2048)
            cs = make_set(src_last=(last << 16) | last)
            x0, x1, y0, y1, _, _ = km.taps(rng.randrange(-32768, 32768),
                                           rng.randrange(-32768, 32768), cs)
            self.assertIn(abs(x0 - x1), (0, 1))
            self.assertIn(abs(y0 - y1), (0, 1))
            self.assertTrue(0 <= min(x0, x1, y0, y1) and max(x0, x1, y0, y1) <= last)


class Resampler(unittest.TestCase):

    def test_corners(self):
        full = 0x3FFFFFFF
        self.assertEqual(km.bilinear(full, 0, 0, 0, 0, 0), full)
        self.assertEqual(km.bilinear(0, full, 0, 0, 0, 0), 0)
        self.assertEqual(km.bilinear(full, 0, 0, 0, 8, 8), (256 << 20) | (256 << 10) | 256)

    def test_tie_rounds_up(self):
        self.assertEqual(km.bilinear(0, 1, 0, 0, 8, 0), 1)
        self.assertEqual(km.bilinear(2 << 10, 3 << 10, 0, 0, 8, 0), 3 << 10)
        self.assertEqual(km.bilinear(0, 0, 0, 1 << 20, 8, 8), 0)
        self.assertEqual(km.bilinear(0, 0, 2 << 20, 2 << 20, 8, 8), 1 << 20)

    def test_maximum(self):
        full = 0x3FFFFFFF
        for fx in range(16):
            for fy in range(16):
                self.assertEqual(km.bilinear(full, full, full, full, fx, fy), full)

    def test_two_passes(self):
        rng = random.Random(3)
        for _ in range(3000):
            p = [rng.randrange(1 << 30) for _ in range(4)]
            fx = rng.randrange(16)
            fy = rng.randrange(16)
            self.assertEqual(km.bilinear(*p, fx, fy), km.bilinear_two_pass(*p, fx, fy))


class CacheOrder(unittest.TestCase):

    def test_single_tile(self):
        cache = km.Cache()
        self.assertEqual(cache.lookup((9, 10, 9, 10, 0, 0)), [(1, 1)])
        self.assertEqual(cache.lookup((10, 11, 12, 13, 0, 0)), [])

    def test_corner_in_bank_order(self):
        cache = km.Cache()
        self.assertEqual(cache.lookup((7, 8, 7, 8, 0, 0)), [(1, 1), (0, 1), (1, 0), (0, 0)])
        self.assertEqual(cache.lookup((8, 7, 8, 7, 0, 0)), [])

    def test_reflected_taps_bank_order(self):
        cache = km.Cache()
        self.assertEqual(cache.lookup((8, 7, 15, 16, 0, 0)), [(1, 2), (0, 2), (1, 1), (0, 1)])

    def test_conflict(self):
        cache = km.Cache()
        self.assertEqual(cache.lookup((1, 2, 1, 2, 0, 0)), [(0, 0)])
        self.assertEqual(cache.lookup((33, 34, 1, 2, 0, 0)), [(4, 0)])
        self.assertEqual(cache.lookup((1, 2, 1, 2, 0, 0)), [(0, 0)])
        self.assertEqual(cache.lookup((1, 2, 33, 34, 0, 0)), [(0, 4)])

    def test_equal_taps_use_fewer_banks(self):
        self.assertEqual([b for b, _ in km.bank_taps((0, 0, 3, 4))], [0, 2])
        self.assertEqual([b for b, _ in km.bank_taps((5, 5, 6, 6))], [1])
        cache = km.Cache()
        self.assertEqual(cache.lookup((7, 7, 7, 8, 0, 0)), [(0, 1), (0, 0)])

    def test_mapping(self):
        self.assertEqual(km.line_of(5, 6), (2 << 2) | 1)
        self.assertEqual(km.tag_of(5, 6), (1 << 6) | 1)
        lines = {km.line_of(tx, ty) for tx in range(4, 8) for ty in range(4, 8)}
        self.assertEqual(len(lines), 16)

    def test_tile_beats(self):
        beats = km.tile_beats(3, 2)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0] & km.MASK32, km.source_word(24, 16))
        self.assertEqual(beats[0] >> 32, km.source_word(25, 16))
        self.assertEqual(beats[31] & km.MASK32, km.source_word(30, 23))
        self.assertEqual(beats[31] >> 32, km.source_word(31, 23))


class Registers(unittest.TestCase):

    def write(self, regs, addr, data, **kw):
        regs.cycle((1, addr, data), **kw)

    def read(self, regs, addr):
        return regs.cycle((0, addr, 0))

    def test_read_back(self):
        regs = km.RegisterFile()
        self.assertEqual(self.read(regs, km.ADDR_ID), 0x4B445603)
        for addr in range(0x40):
            if addr != km.ADDR_CONTROL:
                self.write(regs, addr, 0xFFFFFFFF)
        for addr in range(0x40):
            want = km.SHADOW_MASKS.get(addr, 0)
            if addr == km.ADDR_ID:
                want = km.ID_VALUE
            self.assertEqual(self.read(regs, addr), want, hex(addr))
        self.assertEqual(self.read(regs, km.ADDR_MIRROR + 3), 0)
        self.assertEqual(self.read(regs, 0xFFF), 0)

    def test_refused_and_clear(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_START_X, 5)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.assertEqual(self.read(regs, km.ADDR_STATUS), 1)
        self.write(regs, km.ADDR_START_X, 6)
        self.assertEqual(self.read(regs, km.ADDR_START_X), 5)
        self.assertEqual(self.read(regs, km.ADDR_STATUS), 3)
        self.write(regs, km.ADDR_CONTROL, 2)
        self.assertEqual(self.read(regs, km.ADDR_STATUS), 1)
        self.assertEqual(self.read(regs, km.ADDR_CONTROL), 0)

    def start(self, regs, cycles=1):
        regs.cycle(field_start=0)
        for _ in range(cycles):
            regs.cycle(field_start=1)
        regs.cycle(field_start=0)

    def test_copy_only_when_committed(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.start(regs)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], False)
        self.assertTrue(regs.swaps[-1][1].empty)
        self.assertEqual(regs.status(), 0)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs, cycles=4)
        self.assertEqual(len(regs.swaps), 2)
        self.assertEqual(regs.swaps[-1][0], True)
        self.assertEqual(regs.swaps[-1][1].width, 2)
        self.assertEqual(regs.status(), 8)

    def test_delayed_start_uses_recorded_commit(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.assertEqual(regs.status(), 8)
        self.start(regs)
        self.assertEqual(regs.status(), 28)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.assertEqual(regs.status(), 29)
        regs.cycle(last_pixel_taken=True)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], False)
        self.assertEqual(regs.status(), 25)
        regs.cycle(last_pixel_taken=True)
        self.start(regs)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], True)
        self.assertEqual(regs.status(), 24)

    def test_second_event_records_again(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.start(regs)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        regs.cycle(last_pixel_taken=True)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], True)
        self.assertEqual(regs.status(), 24)

    def test_commit_in_cycle_of_start_event(self):
        regs = km.RegisterFile()
        regs.cycle()
        regs.cycle((1, km.ADDR_CONTROL, 1), field_start=1)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], False)
        self.assertEqual(regs.commit, 1)

    def test_shadow_write_in_copying_swap(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_START_X, 7)
        self.write(regs, km.ADDR_CONTROL, 1)
        regs.cycle(field_start=1)
        self.assertEqual(regs.start_pending, 1)
        regs.cycle((1, km.ADDR_START_X, 9))
        self.assertEqual(regs.swaps[-1][1].start_x, 7)
        self.assertEqual(regs.shadow[km.ADDR_START_X], 9)
        self.assertEqual(regs.refused, 0)

    def test_commit_write_in_copying_swap(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_CONTROL, 1)
        regs.cycle(field_start=1)
        regs.cycle((1, km.ADDR_CONTROL, 1))
        self.assertEqual(regs.swaps[-1][0], True)
        self.assertEqual(regs.commit, 1)

    def test_start_event_in_cycle_of_swap(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.start(regs)
        self.assertEqual(regs.status(), 28)
        regs.cycle(last_pixel_taken=True)
        regs.cycle(field_start=1)
        self.assertEqual(len(regs.swaps), 2)
        self.assertEqual(regs.start_pending, 1)
        self.assertEqual(regs.field_active, 1)

    def test_start_event_in_cycle_of_copying_swap(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.write(regs, km.ADDR_START_X, 3)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.assertEqual(regs.status(), 29)
        regs.cycle(last_pixel_taken=True)
        regs.cycle(field_start=1)
        self.assertEqual(regs.swaps[-1][0], True)
        self.assertEqual((regs.start_pending, regs.recorded_commit, regs.commit), (1, 0, 0))
        regs.cycle(last_pixel_taken=True)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], False)

    def test_level_held_through_reset(self):
        regs = km.RegisterFile()
        regs.cycle((1, km.ADDR_CONTROL, 1), field_start=1)
        for _ in range(4):
            regs.cycle(field_start=1)
        self.assertEqual(regs.swaps, [])
        self.assertEqual(regs.commit, 1)
        regs.cycle(field_start=0)
        regs.cycle(field_start=1)
        regs.cycle()
        self.assertEqual(regs.swaps[-1][0], True)

    def test_level_is_one_event(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        for _ in range(5):
            regs.cycle(field_start=1)
        self.assertEqual(len(regs.swaps), 1)
        self.assertEqual(regs.start_pending, 0)

    def test_control_write_while_committed(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_START_X, 5)
        self.write(regs, km.ADDR_CONTROL, 1)
        for data in (1, 0, 0xFFFFFFFD):
            self.write(regs, km.ADDR_CONTROL, data)
            self.assertEqual(regs.status(), 1, hex(data))
        self.write(regs, km.ADDR_START_X, 6)
        self.assertEqual(regs.status(), 3)
        self.write(regs, km.ADDR_CONTROL, 2)
        self.assertEqual(regs.status(), 1)
        self.assertEqual(self.read(regs, km.ADDR_START_X), 5)

    def port_edges(self, regs, port, last_pixel_edge=None):
        """Run edges 0 to len(port) - 1, where port[e] is field_start as edge e samples it; return the
        edges on which a swap took place."""
        swaps = []
        for edge in range(len(port)):
            before = len(regs.swaps)
            regs.cycle(field_start=port[edge - 1] if edge > 0 else 0,
                       last_pixel_taken=last_pixel_edge is not None and edge == last_pixel_edge + 1)
            if len(regs.swaps) > before:
                swaps.append(edge)
        return swaps

    def test_swap_edges(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.assertEqual(self.port_edges(regs, [0, 0, 0, 1, 1, 0, 0, 0, 0]), [5])
        self.assertEqual(regs.status(), 8)
        # pending start behind the field; the last pixel is taken on edge 10
        for second, swaps, pending in ((9, [12], 0), (10, [12], 0), (11, [12], 1), (12, [12], 1)):
            regs = km.RegisterFile()
            self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
            self.write(regs, km.ADDR_CONTROL, 1)
            self.start(regs)
            self.start(regs)
            port = [0] * 16
            port[second] = port[second + 1] = 1
            self.assertEqual(self.port_edges(regs, port, last_pixel_edge=10), swaps, second)
            self.assertEqual(regs.start_pending, pending, second)

    def test_commit_and_clear_together(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_CONTROL, 1)
        self.write(regs, km.ADDR_STEP_XX, 1)
        self.assertEqual(regs.refused, 1)
        self.write(regs, km.ADDR_CONTROL, 3)
        self.assertEqual(regs.status(), 1)

    def active_field(self):
        regs = km.RegisterFile()
        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.start(regs)
        self.assertEqual(regs.status(), 8)
        return regs

    def test_overrun(self):
        regs = km.RegisterFile()
        self.start(regs)
        self.start(regs)
        self.assertEqual(regs.overrun, 0)
        regs = self.active_field()
        self.start(regs)
        self.assertEqual(regs.status(), 0x1C)
        for data in (0, 3, 0xFFFFFFFB):
            self.write(regs, km.ADDR_CONTROL, data)
            self.assertEqual(regs.overrun, 1, hex(data))
        self.write(regs, km.ADDR_CONTROL, 4)
        self.assertEqual(regs.status(), 0x0D)

    def test_overrun_round_end_of_field(self):
        # the last pixel is taken on edge 10, so the swap cycle lies between
        # edges 11 and 12; an event in it sets OVERRUN, since a start is pending
        for second, overrun in ((8, 1), (9, 1), (10, 1), (11, 1), (12, 1), (13, 1)):
            regs = self.active_field()
            self.start(regs)
            self.write(regs, km.ADDR_CONTROL, 4)
            self.assertEqual(regs.status(), 0x0C)
            port = [0] * 16
            port[second] = port[second + 1] = 1
            self.port_edges(regs, port, last_pixel_edge=10)
            self.assertEqual(regs.overrun, overrun, second)
            self.assertEqual(regs.field_active, 1, second)

    def test_clear_against_event_round_end_of_field(self):
        # a clearing write in the cycle of an event sampled on edge t, t + 1 or
        # t + 2 (t = 10, the edge that takes the last pixel) loses to the set
        for second in (10, 11, 12):
            regs = self.active_field()
            self.start(regs)
            self.write(regs, km.ADDR_CONTROL, 4)
            self.assertEqual(regs.status(), 0x0C)
            # as port_edges: the cycle of edge e sees field_start as edge e - 1 sampled it
            for edge in range(16):
                access = (1, km.ADDR_CONTROL, 4) if edge == second + 1 else None
                regs.cycle(access, field_start=int(edge in (second + 1, second + 2)),
                           last_pixel_taken=edge == 11)
            self.assertEqual(regs.overrun, 1, second)
            self.assertEqual(regs.field_active, 1, second)

    def test_overrun_empty_window_round_end_of_field(self):
        # the pending start copies a set with an empty window, so FIELD_ACTIVE
        # stays 0 after its swap on edge 12: an event in the swap cycle still
        # sets OVERRUN, one on the edge after finds nothing active or pending
        for second, overrun, swaps in ((10, 1, [12]), (11, 1, [12, 13]), (12, 0, [12, 14])):
            regs = self.active_field()
            self.write(regs, km.ADDR_OUT_SIZE, 0)
            self.write(regs, km.ADDR_CONTROL, 1)
            self.start(regs)
            self.write(regs, km.ADDR_CONTROL, 4)
            self.assertEqual(regs.status(), 0x0D)
            port = [0] * 16
            port[second] = port[second + 1] = 1
            self.assertEqual(self.port_edges(regs, port, last_pixel_edge=10), swaps, second)
            self.assertEqual(regs.overrun, overrun, second)
            self.assertEqual(regs.field_active, 0, second)
            self.assertTrue(regs.swaps[-1][1].empty, second)

    def test_overrun_without_pending_start(self):
        # nothing is pending, so the field simply ends on edge 11
        for second, overrun in ((10, 1), (11, 0), (12, 0)):
            regs = self.active_field()
            port = [0] * 16
            port[second] = port[second + 1] = 1
            self.port_edges(regs, port, last_pixel_edge=10)
            self.assertEqual(regs.overrun, overrun, second)

    def test_clear_in_cycle_of_overrun(self):
        for offset, overrun in ((-1, 1), (0, 1), (1, 0)):
            regs = self.active_field()
            regs.cycle(field_start=0)
            for edge in range(-2, 3):
                access = (1, km.ADDR_CONTROL, 4) if edge == offset else None
                regs.cycle(access, field_start=int(edge >= 0))
            self.assertEqual(regs.start_pending, 1, offset)
            self.assertEqual(regs.overrun, overrun, offset)

    def test_clear_while_committed(self):
        regs = self.active_field()
        self.start(regs)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.write(regs, km.ADDR_STEP_XX, 1)
        self.assertEqual(regs.status(), 0x1F)
        self.write(regs, km.ADDR_CONTROL, 4)
        self.assertEqual(regs.status(), 0x0F)
        self.write(regs, km.ADDR_CONTROL, 2)
        self.assertEqual(regs.status(), 0x0D)

    def test_reset(self):
        regs = self.active_field()
        self.start(regs)
        self.write(regs, km.ADDR_START_Y, 12)
        self.write(regs, km.ADDR_CONTROL, 1)
        self.assertEqual(regs.overrun, 1)
        regs.reset()
        self.assertEqual(self.read(regs, km.ADDR_START_Y), 0)
        self.assertEqual(regs.status(), 0)


class Cases(unittest.TestCase):

    def test_workload(self):
        cs = load_case('workload')
        self.assertEqual((cs.width, cs.height, cs.length), (128, 128, 4))
        self.assertEqual(len(set(cs.steps[:cs.length])), 3)
        reflected = 0
        for x, y, _, _ in km.walk(cs):
            fx, fy = km.fold(x, y, cs)
            reflected += (fx, fy) != (x, y)
            for column, row in km.footprint(km.taps(fx, fy, cs)):
                self.assertTrue(32 <= column < 64 and 32 <= row < 64)
        self.assertGreater(reflected, cs.width * cs.height // 2)
        pixels, tiles = km.run_field(cs)
        self.assertEqual(len(pixels), 16384)
        self.assertEqual(len(tiles), len(set(tiles)))

    def test_hit(self):
        for stages in (2, 3):
            cs = load_case('hit%d' % stages)
            self.assertEqual(cs.length, stages)
            pixels, tiles = km.run_field(cs)
            self.assertEqual(len(tiles), 1)
            reflected = sum(km.fold(x, y, cs) != (x, y) for x, y, _, _ in km.walk(cs))
            self.assertGreater(reflected, 0)

    def test_edges_reach_every_edge(self):
        cs = load_case('edges_a')
        seen = set()
        for x, y, _, _ in km.walk(cs):
            x0, y0 = x >> 4, y >> 4
            seen.add('left' if x0 < 0 else 'right' if x0 + 1 > cs.last_x else None)
            seen.add('top' if y0 < 0 else 'bottom' if y0 + 1 > cs.last_y else None)
            tx = {t >> 3 for t in km.taps(x, y, cs)[:2]}
            ty = {t >> 3 for t in km.taps(x, y, cs)[2:4]}
            if len(tx) == 2 and len(ty) == 2:
                seen.add('corner')
        self.assertTrue({'left', 'right', 'top', 'bottom', 'corner'} <= seen)

    def test_edges_saturate(self):
        cs = load_case('edges_b')
        saturated = 0
        for x, y, _, _ in km.walk(cs):
            for k in range(cs.length):
                x, y = km.fold_step(x, y, cs.mirrors[cs.steps[k]])
                saturated += x in (-32768, 32767) or y in (-32768, 32767)
        self.assertGreater(saturated, 20)

    def test_edges_accumulator_limits(self):
        cs = load_case('edges_c')
        xs = [x for x, _, _, _ in km.walk(cs)]
        ys = [y for _, y, _, _ in km.walk(cs)]
        self.assertIn(32767, xs)
        self.assertIn(-32768, xs)
        self.assertIn(-32768, ys)
        self.assertIn(32767, ys)

    def test_equal_taps(self):
        for name in ('edges_d', 'edges_e'):
            cs = load_case(name)
            for x, y, _, _ in km.walk(cs):
                x0, x1, _, _, _, _ = km.taps(x, y, cs)
                self.assertEqual(x0, x1)
        cs = load_case('edges_e')
        pixels, tiles = km.run_field(cs)
        self.assertEqual({p & 0x3FFFFFFF for p in pixels}, {km.source_pixel(0, 0)})


if __name__ == '__main__':
    unittest.main()
