"""Detector and context allocator, hop by hop."""

CONTEXTS = 8


def nearest_lane(balance_sums, scores):
    """Lane where the balance sums fall through zero, the fall nearest the lane of the largest score.

    Each fall from above zero to zero or below, counted upward, gives the one
    of its two lanes nearer zero, the lower on a tie. Lane 0 stands as well
    when its sum is not above zero, and the top lane when its sum is above
    zero. Of these the one nearest the lowest lane with the largest score is
    taken, the lower on a tie.
    """
    count = len(balance_sums)
    candidates = [0] if balance_sums[0] <= 0 else []
    for lane in range(count - 1):
        upper = balance_sums[lane + 1]
        if balance_sums[lane] > 0 and upper <= 0:
            candidates.append(lane if balance_sums[lane] + upper <= 0 else lane + 1)
    if balance_sums[-1] > 0:
        candidates.append(count - 1)
    strongest = scores.index(max(scores))
    return min(candidates, key=lambda lane: (abs(lane - strongest), lane))


class Detector:
    def __init__(self, count, threshold=0xFFFF, guard=8):
        self.count = count
        self.threshold = threshold
        self.guard = guard
        self.reset()

    def reset(self):
        """Receive enable: clear the hop maximum, the held balance sums and the guard counter."""
        self.previous = [0] * self.count
        self.peak_sums = [0] * self.count     # W(N-1)
        self.hop_max = 0
        self.rising = False
        self.guard_count = 0

    def hop(self, scores, detect_enable, frame_number, busy_mask, lane_sums):
        """Evaluate hop N with the lane scores S(N) and balance sums W(N).

        An arrival takes the lane where the balance sums of the peak hop,
        W(N-1), fall through zero nearest the lane of its largest score.

        Returns (grant, missed); grant is None or
        (context, hypothesis, first_data_frame).
        """
        lane = nearest_lane(self.peak_sums, self.previous)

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
        self.peak_sums = list(lane_sums)
        return grant, missed
