"""Hand-worked maps for the reference model."""

import unittest

import bbv_model as m


def empty_map():
    return [[0] * m.COLUMNS for _ in range(m.ROWS)]


def flat_lookups(region_of_row=lambda row: 0, scale=0x100):
    """Entry e holds theta e, the given scale and a region by row."""
    table = [(e & 0xFF) | (scale << 8) | (region_of_row(e // 16) << 20) for e in range(256)]
    return [list(table) for _ in range(m.SECTORS)]


class SeedAndThetaTest(unittest.TestCase):
    def test_single_seed(self):
        # Seed (5, 17) in sector 1: U = 60, C = 190, D = 180
        energy = empty_map()
        energy[4][16:19] = [10, 20, 30]
        energy[5][16:19] = [40, 100, 50]
        energy[6][16:19] = [50, 60, 70]
        lookups = flat_lookups()
        lookups[1][90] = 0x64 | (0x180 << 8)
        self.assertEqual(m.sector_seeds(energy, 1, 30), [(5, 5)])
        self.assertEqual(m.cluster_sum(energy, 5, 17), (430, 90))
        sectors = m.find_clusters(energy, [30] * 4, lookups, 3)
        cluster = sectors[1][0]
        self.assertEqual((cluster.energy, cluster.theta, cluster.column, cluster.region),
                         (645, 0x64, 5, 0))
        self.assertEqual([len(found) for found in sectors], [0, 1, 0, 0])

    def test_tie_across_wrap(self):
        # Equal cells in columns 47 and 0: the later one in phi is the seed
        energy = empty_map()
        energy[3][47] = 500
        energy[3][0] = 500
        self.assertEqual(m.sector_seeds(energy, 0, 100), [(3, 0)])
        self.assertEqual(m.sector_seeds(energy, 3, 100), [])
        # An equal cell below on the diagonal takes the seed away
        energy[4][47] = 500
        self.assertEqual(m.sector_seeds(energy, 0, 100), [])
        self.assertEqual(m.sector_seeds(energy, 3, 100), [(4, 11)])

    def test_threshold_is_strict(self):
        energy = empty_map()
        energy[7][30] = 100
        self.assertEqual(m.sector_seeds(energy, 2, 100), [])
        self.assertEqual(m.sector_seeds(energy, 2, 99), [(7, 6)])

    def test_theta_code_at_edge_rows(self):
        energy = empty_map()
        energy[0][5] = 200
        energy[1][5] = 100
        energy[11][30] = 300
        energy[10][30] = 90
        # Row 0: U = 0, D = 100, T = 300, 800 >= 300k for k = 1, 2
        self.assertEqual(m.cluster_sum(energy, 0, 5), (300, 10))
        # Row 11: U = 90, D = 0, T = 390, 720 >= 390k for k = 1
        self.assertEqual(m.cluster_sum(energy, 11, 30), (390, 183))

    def test_sort_keeps_scan_order_on_ties(self):
        energy = empty_map()
        energy[1][14] = 500
        energy[4][20] = 700
        energy[8][13] = 500
        sectors = m.find_clusters(energy, [0] * 4, flat_lookups(), 2)
        self.assertEqual([(c.row, c.column, c.energy) for c in sectors[1]],
                         [(4, 8, 700), (1, 2, 500)])

    def test_energy_saturates(self):
        energy = empty_map()
        for dr in (-1, 0, 1):
            energy[6 + dr][39:42] = [3000, 3000, 3000]
        energy[6][40] = 4000
        lookups = flat_lookups(scale=0xFFF)
        cluster = m.find_clusters(energy, [0] * 4, lookups, 3)[3][0]
        self.assertEqual(cluster.energy, 65535)


class PairAndPrescaleTest(unittest.TestCase):
    def setUp(self):
        # Forward cluster at phi 3 (theta 40) and barrel cluster at phi 27 (theta 152)
        self.energy = empty_map()
        self.energy[2][3] = 1000
        self.energy[9][27] = 800
        self.block = m.Block(3)
        self.block.lookups = flat_lookups(region_of_row=lambda row: 1 if row < 3 else 0)
        self.settings = m.Settings(theta_sum=192, theta_win=0, phi_win=0, esum_min=0,
                                   esum_max=0x1FFFF, prescale=[0, 3, 0, 0],
                                   threshold=[100] * 4)

    def test_prescale_keeps_one_in_three(self):
        words = [self.block.judge(self.energy, self.settings).veto_word for _ in range(4)]
        self.assertEqual(words, [0x0322, 0x2322, 0x4202, 0x6322])
        self.assertEqual(self.block.veto_count, [0, 3, 0, 0])
        self.assertEqual(self.block.map_count, 4)
        self.assertEqual(self.block.snap_next, 3)

    def test_record_and_summary(self):
        result = self.block.judge(self.energy, self.settings)
        self.assertEqual(result.summary, 1000 | (800 << 32))
        self.assertEqual(result.records, [(0x00830000, 0x432803E8, 0x1B980320, 0x61800708)])

    def test_windows(self):
        self.settings.theta_sum = 193
        self.assertEqual(self.block.judge(self.energy, self.settings).matched, 0)
        self.settings.theta_win = 1
        self.settings.esum_max = 1799
        self.assertEqual(self.block.judge(self.energy, self.settings).matched, 0)
        self.settings.esum_max = 1800
        self.settings.esum_min = 1800
        self.assertEqual(self.block.judge(self.energy, self.settings).matched, 0x2)

    def test_excluded_region_matches_nothing(self):
        self.block.lookups[2][152] |= 3 << 20
        self.assertEqual(self.block.judge(self.energy, self.settings).matched, 0)

    def test_prescale_lowered_below_counter(self):
        for _ in range(2):
            self.block.judge(self.energy, self.settings)
        self.assertEqual(self.block.prescale_counter, [0, 2, 0, 0])
        self.settings.prescale[1] = 2
        self.assertEqual(self.block.judge(self.energy, self.settings).vetoed, 0)
        self.assertEqual(self.block.prescale_counter, [0, 0, 0, 0])
        self.assertEqual(self.block.judge(self.energy, self.settings).vetoed, 0x2)


class SnapshotLimitTest(unittest.TestCase):
    def test_open_windows_with_four_clusters(self):
        energy = empty_map()
        for k in range(4):
            for rank in range(4):
                energy[3 * rank][12 * k + 2 + 2 * rank] = 2000 - 100 * rank
        block = m.Block(4)
        block.lookups = flat_lookups()
        settings = m.Settings(theta_sum=255, theta_win=255, phi_win=31, esum_min=0,
                              esum_max=0x1FFFF, prescale=[0] * 4, threshold=[0] * 4)
        result = block.judge(energy, settings)
        self.assertEqual(result.pair_count, 96)
        self.assertEqual((result.veto_word >> 9) & 0xF, 15)
        self.assertEqual(len(result.records), 63)
        self.assertEqual(result.dropped, 33)
        self.assertEqual([(r[0] >> 16) & 0x7F for r in result.records], list(range(63)))
        self.assertEqual(len(m.pair_list(3)), 54)

    def test_kept_class_is_neither_logged_nor_dropped(self):
        # Per sector one forward, two barrel and one backward cluster: 24 pairs a class
        energy = empty_map()
        for k in range(4):
            for rank, row in enumerate((0, 3, 6, 9)):
                energy[row][12 * k + 2 + 2 * rank] = 2000 - 100 * rank
        block = m.Block(4)
        block.lookups = flat_lookups(lambda row: {0: 1, 9: 2}.get(row, 0))
        settings = m.Settings(theta_sum=255, theta_win=255, phi_win=31, esum_min=0,
                              esum_max=0x1FFFF, prescale=[0, 0, 0, 1], threshold=[0] * 4)
        result = block.judge(energy, settings)
        self.assertEqual((result.matched, result.vetoed, result.pair_count), (0xF, 0x7, 96))
        self.assertEqual((len(result.records), result.dropped), (63, 9))
        self.assertEqual(block.drop_count, 9)
        numbers = [(r[0] >> 16) & 0x7F for r in result.records]
        self.assertEqual(numbers, sorted(numbers))
        self.assertNotIn(3, [(r[0] >> 23) & 0x3 for r in result.records])
        self.assertGreater(numbers[-1], 63)


class LinkReceiverTest(unittest.TestCase):
    def test_errors(self):
        receiver = m.LinkReceiver()
        self.assertEqual(receiver.step(True, False, 0, True), (None, 0x4))
        receiver.step(True, True, 0, True)
        self.assertEqual(receiver.step(False, False, 0, True), (None, 0x1))
        receiver.step(True, True, 0, True)
        self.assertEqual(receiver.step(True, True, 7, True), (None, 0x2))
        done = None
        for word in range(71):
            done, errors = receiver.step(True, False, word, True)
            self.assertEqual(errors, 0)
        self.assertEqual(done[:2], [7, 0])
        self.assertEqual(done[-1], 70)
        self.assertEqual(len(done), 72)


class MarchTest(unittest.TestCase):
    def test_first_failure_in_march_order(self):
        # Address 0xF0 fails in M1, address 0x05 only in M2
        faults = [(0, 0xF0, 2, 1), (0, 0x05, 2, 0)]
        self.assertEqual(m.march_result(32, 1, faults), 0x03 | (0xF0 << 8))

    def test_port_b(self):
        self.assertEqual(m.march_result(32, 2, [(1, 0xA5, 7, 0)]), 0x07 | (0xA5 << 8))
        self.assertEqual(m.march_result(32, 2, [(1, 0xA5, 7, 0), (None, 0x80, 0, 0)]),
                         0x03 | (0x80 << 8))

    def test_every_address(self):
        # Stuck on port B at every address: port A passes, port B fails at its first read
        self.assertEqual(m.march_result(32, 2, [(1, None, 5, 0)]), 0x07)
        self.assertEqual(m.march_result(32, 2, [(1, None, 5, 0), (0, 0x42, 3, 1)]), 0x03 | (0x42 << 8))

    def test_clean(self):
        self.assertEqual(m.march_result(64, 1, []), 0x1)


if __name__ == "__main__":
    unittest.main()
