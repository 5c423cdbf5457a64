# Cycle model of the arbiter's report queues and writer (ppmd_arbiter.sv 241-275, 516-560)
import itertools, random
def run(offsets, W, passes=8):
    period = 127 + W
    pushes = {}
    for p, off in enumerate(offsets):
        for k in range(passes):
            for d in (0, 5):
                pushes.setdefault(off + k * period + d, set()).add(p)
    count = [0]*4; writer_second = False; writer_partition = 0
    overflow = False; maxc = 0
    for t in range(max(pushes) + 40):
        push = [p in pushes.get(t, ()) for p in range(4)]
        pop = [writer_second and writer_partition == p for p in range(4)]
        ready = [c != 0 for c in count]
        rec = next((p for p in range(4) if ready[p]), None)
        first = (not writer_second) and rec is not None
        for p in range(4):
            if push[p] and not pop[p] and count[p] == 2: overflow = True
        new = count[:]
        for p in range(4):
            if push[p] and not pop[p] and count[p] != 2: new[p] += 1
            elif pop[p] and not push[p]: new[p] -= 1
        if writer_second: writer_second = False
        elif first: writer_second = True; writer_partition = rec
        count = new; maxc = max(maxc, max(count))
    return overflow, maxc
worst = 0
for W in range(1, 17):
    ov, m = run([0,0,0,0], W); assert not ov; worst = max(worst, m)
    for _ in range(2000):
        offs = [random.randrange(0, 127 + W) for _ in range(4)]
        ov, m = run(offs, W); assert not ov, (W, offs); worst = max(worst, m)
print("no overflow for W 1..16, lockstep and random skews; largest occupancy", worst)
