"""Detector and context allocator, hop by hop."""

CONTEXTS = 8


class Detector:
    def __init__(self, count, threshold=0xFFFF, guard=8):
        self.count = count
        self.threshold = threshold
        self.guard = guard
        self.reset()

    def reset(self):
        """Receive enable: clear the hop maximum, the held lane sums and the guard counter."""
        self.previous = [0] * self.count
        self.lane_history = [[0] * self.count, [0] * self.count]    # V(N-2), V(N-1)
        self.hop_max = 0
        self.rising = False
        self.guard_count = 0

    def hop(self, scores, detect_enable, frame_number, busy_mask, lane_sums=None):
        """Evaluate hop N with the lane scores S(N) and lane sums V(N).

        An arrival takes the lane of the largest V(N-2) + V(N-1) + V(N), the
        peak hop and both its neighbours, the lowest on a tie. Without lane
        sums the scores stand in for them.

        Returns (grant, missed); grant is None or
        (context, hypothesis, first_data_frame).
        """
        if lane_sums is None:
            lane_sums = scores
        older, newer = self.lane_history
        sums = [a + b + c for a, b, c in zip(older, newer, lane_sums)]
        lane = sums.index(max(sums))

        best = max(scores)
        peak = (
            detect_enable
            and (self.hop_max >> 4) >= self.threshold
            and self.rising
            and self.hop_max >= best
        )

        grant = None
        missed = False
        if peak and self.guard_count == 0:
            free = [c for c in range(CONTEXTS) if not (busy_mask >> c) & 1]
            if free:
                grant = (free[0], lane, frame_number & 0xFFFF)
            else:
                missed = True

        if grant is not None:
            self.guard_count = self.guard & 0xFF
        elif self.guard_count:
            self.guard_count -= 1

        self.rising = best > self.hop_max
        self.hop_max = best
        self.previous = list(scores)
        self.lane_history = [newer, list(lane_sums)]
        return grant, missed
