import os
import random
import unittest

from tests.model.scenario import Scenario, lane_error, run

SEEDS = (1, 2, 3)
COUNTS = (6, 12)
ADJACENT_TONES = (4, 5, 5, 14, 8, 26, 28, 24)

# DET_THRESHOLD for 8-chip preambles, from runs with 144 data chips (the
# interface's typical setting)
WORKING_THRESHOLD = int(os.environ.get("JRX_WORKING_THRESHOLD", 2100))


class Arrivals(unittest.TestCase):
    def check_one_grant(self, scenario, outcome):
        self.assertEqual(len(outcome.grants), 1, f"{scenario}: grants {outcome.grants}")
        _, _, first_frame = outcome.grants[0]
        self.assertLessEqual(abs(first_frame - outcome.first_data_frame), 1.0,
                             f"{scenario}: F0 {first_frame}, expected {outcome.first_data_frame:.1f}")

    def check_near_lane_and_chips(self, scenario, outcome):
        """One grant on a nearest lane or its neighbour, and every chip decided right."""
        self.check_one_grant(scenario, outcome)
        spacing = 1.0 / (scenario.count - 1)       # percent between lanes
        nearest = min(lane_error(scenario, lane) for lane in range(scenario.count))
        self.assertLessEqual(lane_error(scenario, outcome.grants[0][1]), nearest + spacing + 1e-9,
                             f"{scenario}: grants {outcome.grants}")
        self.assertEqual(outcome.decided(0), outcome.bits, f"{scenario}: grants {outcome.grants}")

    # Data chips in the preamble's band
    def test_data_chips_make_no_arrival(self):
        for count in COUNTS:
            for seed in SEEDS:
                scenario = Scenario(seed=seed, count=count, threshold=WORKING_THRESHOLD)
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertEqual(outcome.wrong_chips(0), 0, f"{scenario}: grants {outcome.grants}")

    # Packet at -0.4% without a guard
    def test_lane_at_minus_four_tenths(self):
        allowed = {6: (0, 1), 12: (0, 1, 2)}
        for count in COUNTS:
            for seed in SEEDS:
                scenario = Scenario(seed=seed, count=count, compression=-0.004, guard=0, data_chips=4,
                                    threshold=WORKING_THRESHOLD)
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertIn(outcome.grants[0][1], allowed[count], f"{scenario}: grants {outcome.grants}")

    # Data tones at band bins 100 to 125, packet at +-0.5%
    def test_own_lane_and_chips_at_half_percent(self):
        for count in COUNTS:
            for compression, lane in ((0.005, count - 1), (-0.005, 0)):
                for seed in SEEDS:
                    scenario = Scenario(seed=seed, count=count, compression=compression, pair_base=100,
                                        data_chips=8, guard=8, threshold=WORKING_THRESHOLD)
                    with self.subTest(count=count, compression=compression, seed=seed):
                        outcome = run(scenario)
                        self.check_one_grant(scenario, outcome)
                        self.assertEqual(outcome.grants[0][1], lane, f"{scenario}: grants {outcome.grants}")
                        self.assertEqual(outcome.decided(0), outcome.bits, f"{scenario}: grants {outcome.grants}")

    # Weaker packet whose preamble ends inside a louder packet's data
    # Known miss: the band level takes the loud packet's data tone as its maximum, so the weak
    # preamble's score falls to the height of the loud packet's data hops and is never granted.
    @unittest.expectedFailure
    def test_weak_preamble_inside_louder_data(self):
        for seed in SEEDS:
            scenario = Scenario(seed=seed, compression=0.003, amplitude=(15000.0, 15000.0), data_chips=60, guard=8,
                                threshold=WORKING_THRESHOLD, other=(2500.0, -0.003, 20))
            with self.subTest(seed=seed):
                outcome = run(scenario)
                frames = [grant[2] for grant in outcome.grants]
                self.assertEqual(len(frames), 2, f"{scenario}: grants {outcome.grants}")
                for expected in (outcome.first_data_frame, outcome.other_first_data_frame):
                    self.assertTrue(any(abs(frame - expected) <= 1.0 for frame in frames),
                                    f"{scenario}: grants {outcome.grants}, expected F0 {expected:.1f}")

    # Packet of 144 data chips in the preamble's band
    def test_long_packet_makes_one_grant(self):
        for compression in (0.005, -0.005):
            for seed in (3, 4):
                scenario = Scenario(seed=seed, compression=compression, data_chips=144, guard=8,
                                    threshold=WORKING_THRESHOLD)
                with self.subTest(compression=compression, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertEqual(outcome.wrong_chips(0), 0, f"{scenario}: grants {outcome.grants}")

    # Data tones at band bins 100 to 125, no compression
    def test_nearest_lane_without_compression(self):
        nearest = {6: (2, 3), 12: (5, 6)}
        for count in COUNTS:
            for seed in (1, 2, 3, 4, 5, 6):
                scenario = Scenario(seed=seed, count=count, pair_base=100, data_chips=8, guard=8,
                                    threshold=WORKING_THRESHOLD)
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertIn(outcome.grants[0][1], nearest[count], f"{scenario}: grants {outcome.grants}")
                    self.assertEqual(outcome.decided(0), outcome.bits, f"{scenario}: grants {outcome.grants}")

    # The same from hop 20, with the threshold written before the first packet
    def test_nearest_lane_from_hop_twenty(self):
        allowed = {6: (1, 2, 3, 4), 12: (4, 5, 6, 7)}
        for count in COUNTS:
            for seed in range(11, 19):
                scenario = Scenario(seed=seed, count=count, pair_base=100, data_chips=8, guard=8,
                                    threshold=WORKING_THRESHOLD, start_hop=20)
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertIn(outcome.grants[0][1], allowed[count], f"{scenario}: grants {outcome.grants}")
                    self.assertEqual(outcome.decided(0), outcome.bits, f"{scenario}: grants {outcome.grants}")

    # 16- and 32-chip preambles, data tones at band bins 100 to 125, compressions across the span
    def test_lane_and_chips_with_longer_preambles(self):
        for preamble_len, chips in ((1, 16), (2, 32)):
            for count in COUNTS:
                for compression in (-0.005, -0.0025, 0.0, 0.0025, 0.005):
                    scenario = Scenario(seed=5, count=count, compression=compression, pair_base=100,
                                        data_chips=8, guard=8, threshold=WORKING_THRESHOLD * chips // 8,
                                        start_hop=20, preamble_len=preamble_len)
                    with self.subTest(chips=chips, count=count, compression=compression):
                        self.check_near_lane_and_chips(scenario, run(scenario))

    # A 32-chip preamble at +0.25% on 12 lanes, seed 7
    def test_lane_and_chips_with_a_longer_preamble_at_a_quarter_percent(self):
        scenario = Scenario(seed=7, count=12, compression=0.0025, pair_base=100, data_chips=8, guard=8,
                            threshold=WORKING_THRESHOLD * 32 // 8, start_hop=20, preamble_len=2)
        self.check_near_lane_and_chips(scenario, run(scenario))

    # +-0.25% between lanes, 16 data chips high in the band
    def test_lane_at_a_quarter_percent(self):
        for count in (8, 12):
            for compression in (0.0025, -0.0025):
                for seed in (1, 3, 4):
                    scenario = Scenario(seed=seed, count=count, compression=compression, pair_base=100,
                                        data_chips=16, guard=8, threshold=WORKING_THRESHOLD)
                    with self.subTest(count=count, compression=compression, seed=seed):
                        self.check_near_lane_and_chips(scenario, run(scenario))

    # The same with preamble tones 4, 5, 5, 14, 8, 26, 28, 24, whose first chips lie one bin apart
    def test_lane_at_a_quarter_percent_with_adjacent_tones(self):
        for count in (8, 12):
            scenario = Scenario(seed=2, count=count, compression=0.0025, pair_base=100, data_chips=16, guard=8,
                                threshold=WORKING_THRESHOLD)
            with self.subTest(count=count):
                self.check_near_lane_and_chips(scenario, run(scenario))

    # Adjacent preamble tones from +0.16% to +0.31%, packet from hop 20
    def test_lane_with_adjacent_tones_across_compressions(self):
        for count in COUNTS:
            for seed, compression in ((1, 0.0016), (2, 0.002), (3, 0.0025), (4, 0.0031)):
                scenario = Scenario(seed=seed, count=count, compression=compression, pair_base=100, data_chips=16,
                                    guard=8, threshold=WORKING_THRESHOLD, start_hop=20, preamble_tones=ADJACENT_TONES)
                with self.subTest(count=count, seed=seed, compression=compression):
                    self.check_near_lane_and_chips(scenario, run(scenario))

    # Data tones at band bins 100 to 125, fixed preamble and hop pattern, +0.44%
    def test_lane_and_chips_at_plus_0_44_percent(self):
        for count in COUNTS:
            for seed in (1, 2):
                scenario = Scenario(seed=seed, count=count, compression=0.0044, pair_base=100, data_chips=16,
                                    guard=8, threshold=WORKING_THRESHOLD, start_hop=20,
                                    preamble_tones=(3, 18, 11, 8, 8, 20, 20, 5),
                                    hop_pattern=(4, 5, 0, 0, 3, 4, 12, 1, 10, 10, 2, 6, 6, 10, 2, 6))
                with self.subTest(count=count, seed=seed):
                    self.check_near_lane_and_chips(scenario, run(scenario))

    # Random preamble tones, data tones at band bins 100 to 125, compressions across the span
    def test_lane_and_chips_with_random_preambles(self):
        cases = ((6, 324, 0.00319), (6, 101, 0.00139), (6, 110, -0.00233), (12, 302, -0.00393),
                 (12, 305, 0.00191), (12, 308, 0.00379), (12, 102, 0.00463), (12, 110, -0.00126))
        for count, seed, compression in cases:
            scenario = Scenario(seed=seed, count=count, compression=compression, pair_base=100, data_chips=16,
                                guard=8, threshold=WORKING_THRESHOLD, start_hop=20)
            with self.subTest(count=count, seed=seed, compression=compression):
                self.check_near_lane_and_chips(scenario, run(scenario))

    # Preamble tones high in the band at +0.5%: the balance sums dip through zero two or three lanes low
    def test_lane_with_high_preamble_tones(self):
        cases = ((86, 0.005, (113, 102, 124, 108, 106, 112, 108, 110)),
                 (101, 0.0046, (125, 113, 115, 111, 122, 124, 107, 118)),
                 (223, 0.005, (93, 92, 102, 105, 91, 119, 110, 118)))
        for seed, compression, tones in cases:
            scenario = Scenario(seed=seed, count=6, compression=compression, pair_base=40, data_chips=16, guard=8,
                                threshold=WORKING_THRESHOLD, start_hop=20, preamble_tones=tones)
            with self.subTest(seed=seed):
                self.check_near_lane_and_chips(scenario, run(scenario))

    # BAND_BASE at its largest value, +0.5%
    def test_lane_at_the_largest_band_base(self):
        scenario = Scenario(seed=67, count=6, compression=0.005, pair_base=60, data_chips=16, guard=8,
                            threshold=WORKING_THRESHOLD, start_hop=20, band_base=128)
        self.check_near_lane_and_chips(scenario, run(scenario))

    # Preamble of the band's top tones at -0.5%: the upper lanes leave tone 127 out and cross zero again
    def test_lane_with_top_tones_at_minus_half_percent(self):
        for count in COUNTS:
            scenario = Scenario(seed=21, count=count, compression=-0.005, pair_base=60, data_chips=16, guard=8,
                                threshold=WORKING_THRESHOLD, start_hop=20,
                                preamble_tones=(127, 127, 126, 125, 127, 126, 125, 127))
            with self.subTest(count=count):
                self.check_near_lane_and_chips(scenario, run(scenario))

    # Preamble tones at the band's top bin among others, no compression
    def test_band_edge_tone_does_not_pull_the_lane(self):
        nearest = {6: (2, 3), 12: (5, 6)}
        for count in COUNTS:
            for seed in (1, 2):
                scenario = Scenario(seed=seed, count=count, pair_base=100, data_chips=16, guard=8,
                                    threshold=WORKING_THRESHOLD, preamble_tones=(127, 10, 20, 30, 127, 15, 25, 127))
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    self.check_one_grant(scenario, outcome)
                    self.assertIn(outcome.grants[0][1], nearest[count], f"{scenario}: grants {outcome.grants}")
                    self.assertEqual(outcome.decided(0), outcome.bits, f"{scenario}: grants {outcome.grants}")

    # Weaker packet whose preamble ends 17 to 19 hops after a louder one starts, in its data
    # Known miss: as above, the loud packet's data tone sets every band level of the weak preamble.
    @unittest.expectedFailure
    def test_weak_preamble_in_data_from_hop_sixteen(self):
        draw = random.Random(30)
        for count in COUNTS:
            for seed in range(21, 29):
                compressions = (draw.uniform(-0.005, 0.005), draw.uniform(-0.005, 0.005))
                scenario = Scenario(seed=seed, count=count, compression=compressions[0], amplitude=(15000.0, 15000.0),
                                    data_chips=20, guard=4, threshold=WORKING_THRESHOLD, start_hop=16,
                                    other=(2500.0, compressions[1], 8.5))
                with self.subTest(count=count, seed=seed):
                    outcome = run(scenario)
                    frames = [grant[2] for grant in outcome.grants]
                    self.assertEqual(len(frames), 2, f"{scenario}: grants {outcome.grants}")
                    for expected in (outcome.first_data_frame, outcome.other_first_data_frame):
                        self.assertTrue(any(abs(frame - expected) <= 1.0 for frame in frames),
                                        f"{scenario}: grants {outcome.grants}, expected F0 {expected:.1f}")


if __name__ == "__main__":
    unittest.main()
