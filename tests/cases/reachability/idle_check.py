# idle_count in ppmd_link_rx.sv with bit 3 of the register output inverted
import random
def run(beats, mutant):
    s = 0; gap = 0; out = []
    for b in beats:
        r = s ^ 8 if mutant else s
        ngap = gap
        if r == 15 and not b: ngap = 1
        elif b: ngap = 0          # sow beats clear it; enough for the compare
        if b: s = 0
        elif r != 16: s = (r + 1) & 31
        gap = ngap; out.append(gap)
    return out
random.seed(2)
for _ in range(20000):
    beats = [random.random() < random.choice([0.05, 0.5, 0.95]) for _ in range(300)]
    assert run(beats, False) == run(beats, True)
print("gap_seen identical in 20,000 random beat patterns")
