# ==============================================================================
# test_model.py    Unit tests of the reference model
# ==============================================================================

import unittest

import bse_model as model


class Rounding(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)
        self.assertEqual(model.rnd(2048, 12), 1)
        self.assertEqual(model.rnd(-2048, 12), -1)

    def test_nearest_off_the_tie(self):
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(7, 2), 2)
        self.assertEqual(model.rnd(-7, 2), -2)
        self.assertEqual(model.rnd(2047, 12), 0)
        self.assertEqual(model.rnd(-2047, 12), 0)

    def test_zero_shift(self):
        self.assertEqual(model.rnd(-12345, 0), -12345)


class Saturation(unittest.TestCase):

    def test_signed_edges(self):
        self.assertEqual(model.sat(8388607, 24), 8388607)
        self.assertEqual(model.sat(8388608, 24), 8388607)
        self.assertEqual(model.sat(-8388608, 24), -8388608)
        self.assertEqual(model.sat(-8388609, 24), -8388608)
        self.assertEqual(model.sat(65536, 17), 65535)
        self.assertEqual(model.sat(-65537, 17), -65536)

    def test_unsigned_edges(self):
        self.assertEqual(model.satu(65535, 16), 65535)
        self.assertEqual(model.satu(65536, 16), 65535)
        self.assertEqual(model.satu(0, 16), 0)
        self.assertEqual(model.satu(-1, 16), 0)
        self.assertEqual(model.satu(1 << 40, 40), (1 << 40) - 1)


class BitReverse(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.bitreverse16(0), 0)
        self.assertEqual(model.bitreverse16(1), 0x8000)
        self.assertEqual(model.bitreverse16(2), 0x4000)
        self.assertEqual(model.bitreverse16(3), 0xC000)
        self.assertEqual(model.bitreverse16(0x8000), 1)
        self.assertEqual(model.bitreverse16(0x1234), 0x2C48)
        self.assertEqual(model.bitreverse16(0x11234), 0x2C48)

    def test_covers_every_value_once(self):
        values = {model.bitreverse16(n) for n in range(65536)}
        self.assertEqual(len(values), 65536)


class CellUpdate(unittest.TestCase):
    """Worked by hand from the update equations.

    Breakpoint 3 at fraction 2048/4096 of bin 2 gives OCV 36050, R0 1050,
    R1 1950, H 110. I = 19900 + bleed 100 = 20000, d = bitreverse16(1) = 32768.
      charge  e = rnd(20000 * 300, 2) = 1500000, floor16(1532768) = 23
      RC      u = rnd(20000 * 1950, 12) = 9521, e = rnd(9221 * 4000, 4) = 2305250,
              floor16(2338018) = 35, Vx' = 335
      hyst    m = rnd(20000 * 768, 4) = 960000, dh = -1760 - 160 = -1920,
              e = rnd(960000 * -1920, 7) = -14400000, floor16(-14367232) = -220, Hx' = -60
      voltage IR0 = rnd(21000000, 20) = 20, V = 36050 + 10 - 1 - 20 = 36039
      heat    W = rnd(20000 * 20, 12) = 98, e_heat = 980000
      cool    e_cool = rnd((6400 - 6144) * 100, 0) = 25600
      couple  e_coup = rnd((6464 + 6384 - 12800) * 500, 2) = 6000
      T       floor16(980000 - 25600 + 6000 + 32768) = 15
    """

    def setUp(self):
        self.memory = [0] * 256
        self.memory[128 + 64 + 3] = model.pack_curve(36000, 1000, 2000, 100)
        self.memory[128 + 64 + 4] = model.pack_curve(36100, 1100, 1900, 120)
        self.config = model.Config(
            bleed=100, th0=80, th1=320, th2=560, charge_shift=2, rc_factor=4000, rc_shift=4,
            hyst_rate=768, hyst_shift=4, heat_coef=10000, heat_shift=0, cool_coef=100,
            cool_shift=0, couple_coef=500, couple_shift=2, ambient=384)
        q28 = (3 << 23) | (2048 << 11)
        self.charge = (q28 << 12) + 5
        self.temperature = 400 << 12
        self.state = model.pack_state(self.charge, 300)
        self.second = model.pack_second(160, self.temperature, 300, 1) | (3 << 62)

    def test_hand_computed(self):
        result = model.cell_update(self.state, self.second, self.memory, [0, 19900, 0, 0], True,
                                   6464, 6384, model.bitreverse16(1), self.config)
        self.assertEqual(model.unpack_state(result.state), (self.charge - 23, 335))
        self.assertEqual(model.unpack_second(result.second), (-60, self.temperature + 15, 300, 1))
        self.assertEqual(result.second >> 62, 3)
        self.assertEqual(result.voltage, 36039)
        self.assertEqual(result.r0, 1050)
        self.assertEqual(result.string, 1)

    def test_bleed_discharges(self):
        rest = model.cell_update(self.state, self.second, self.memory, [0, 0, 0, 0], False,
                                 6400, 6400, 0xFFFF, self.config)
        bleed = model.cell_update(self.state, self.second, self.memory, [0, 0, 0, 0], True,
                                  6400, 6400, 0xFFFF, self.config)
        self.assertLess(model.unpack_state(bleed.state)[0], model.unpack_state(rest.state)[0])


class Solver(unittest.TestCase):

    def test_equal_strings_split_equally(self):
        currents, active = model.solve([700000, 700000, 0, 0], [200000, 200000, 0, 0],
                                       [0, 0, 0, 0], 1000000, 2)
        self.assertEqual(active, [True, True, False, False])
        self.assertEqual(currents[0], currents[1])
        self.assertLessEqual(abs(currents[0] + currents[1] - 1000000), 12)
        self.assertEqual(currents[2:], [0, 0])

    def test_zero_resistance_string_inactive(self):
        currents, active = model.solve([700000, 700000, 0, 0], [200000, 0, 0, 0],
                                       [0, 0, 0, 0], 1000000, 2)
        self.assertEqual(active, [True, False, False, False])
        self.assertEqual(currents[1], 0)
        self.assertLessEqual(abs(currents[0] - 1000000), 6)

    def test_no_active_string(self):
        currents, active = model.solve([0] * 4, [0] * 4, [5, 5, 5, 5], 1000000, 4)
        self.assertEqual(currents, [0, 0, 0, 0])
        self.assertEqual(active, [False] * 4)


class HostMasking(unittest.TestCase):

    def setUp(self):
        self.engine = model.Engine()
        self.old = 0x0123456789ABCDEF
        self.new = 0xFEDCBA9876543210
        for address in (20, 21, 200):
            self.engine.memory[2][address] = self.old

    def write(self, address, word):
        self.engine.host_packet([(model.header(model.OP_MEM_WRITE, 2, address), 0),
                                 (word & 0xFFFFFFFF, 0), (word >> 32, 1)])

    def test_running(self):
        self.engine.host_packet([(model.header(model.OP_REG_WRITE, 0, model.REG_CONTROL), 0),
                                 (1, 1)])
        for address in (20, 21, 200):
            self.write(address, self.new)
        memory = self.engine.memory[2]
        self.assertEqual(memory[20], self.old)
        kq_field = ((1 << 62) - 1) ^ ((1 << 44) - 1)
        self.assertEqual(memory[21], (self.old & ~kq_field) | (self.new & kq_field))
        self.assertEqual(memory[200], self.new)
        self.assertEqual(self.engine.packet_errors, 0)

    def test_stopped(self):
        for address in (20, 21, 200):
            self.write(address, self.new)
        for address in (20, 21, 200):
            self.assertEqual(self.engine.memory[2][address], self.new)

    def test_malformed(self):
        response = self.engine.host_packet([(model.header(model.OP_MEM_READ, 6, 20), 1)])
        self.assertEqual(response, [(model.header(model.OP_MEM_READ, 6, 20, model.STATUS_ERROR), 1)])
        self.engine.host_packet([(model.header(model.OP_MEM_WRITE, 2, 20), 0), (0, 1)])
        self.assertEqual(self.engine.memory[2][20], self.old)
        self.assertEqual(self.engine.packet_errors, 2)


class OverrunFlag(unittest.TestCase):
    """STATUS.overrun and INFO.version of revision 2."""

    def setUp(self):
        self.engine = model.Engine()

    def write(self, address, data):
        self.engine.host_packet([(model.header(model.OP_REG_WRITE, 0, address), 0), (data, 1)])

    def read(self, address):
        response = self.engine.host_packet([(model.header(model.OP_REG_READ, 0, address), 1)])
        self.assertEqual(response[0], (model.header(model.OP_REG_READ, 0, address), 0))
        return response[1][0]

    def test_version(self):
        self.assertEqual(self.read(model.REG_INFO), 0x0206)

    def test_set_by_overrun(self):
        self.write(model.REG_CONTROL, 1)
        self.assertEqual(self.read(model.REG_STATUS), 0x4)
        self.engine.busy_strobe()
        self.assertEqual(self.read(model.REG_STATUS), 0xC)
        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 1)

    def test_not_set_with_run_cleared(self):
        self.engine.busy_strobe()
        self.assertEqual(self.read(model.REG_STATUS), 0x0)
        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0)

    def test_sticky(self):
        self.write(model.REG_CONTROL, 1)
        self.engine.busy_strobe()
        self.engine.step()
        self.write(model.REG_CONTROL, 0)
        self.engine.step()
        self.write(model.REG_AMBIENT, 0x123)
        self.assertEqual(self.read(model.REG_STATUS), 0x8)

    def test_clear(self):
        self.write(model.REG_CONTROL, 1)
        self.engine.busy_strobe()
        self.engine.busy_strobe()
        self.write(model.REG_CONTROL, 3)
        self.assertEqual(self.read(model.REG_STATUS), 0x4)
        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0)
        self.engine.busy_strobe()
        self.assertEqual(self.read(model.REG_STATUS), 0xC)
        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 1)

    def test_write_without_clear_keeps(self):
        self.write(model.REG_CONTROL, 1)
        self.engine.busy_strobe()
        self.write(model.REG_CONTROL, 0)
        self.assertEqual(self.read(model.REG_STATUS), 0x8)

    def test_set_when_saturated(self):
        self.write(model.REG_CONTROL, 1)
        self.engine.overrun_count = 0xFFFF
        self.engine.busy_strobe()
        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0xFFFF)
        self.assertEqual(self.read(model.REG_STATUS), 0xC)

    def test_core_reset(self):
        self.write(model.REG_CONTROL, 1)
        self.engine.busy_strobe()
        self.engine.reset()
        self.assertEqual(self.read(model.REG_STATUS), 0x0)
        self.assertEqual(self.read(model.REG_INFO), 0x0206)


if __name__ == "__main__":
    unittest.main()
