# Cycle model of the boundary search in ppmd_symbol_decision.sv (lines 293-377),
# original head_last (S - 1) against the mutant (S)
import random
def search(h, M, G, mutant):
    S = (M + G) & 31
    m5 = lambda x: x & 31
    # preload (not searching)
    fetch_head = (2 - G) & 63; fetch_tail = 2
    head_count = h[0] if G == 1 else 0
    tail_count = h[1]; count_change = h[0]
    head = tail = 0; window_sum = 0
    best_sum = best_start = 0
    state = 'FILL'; boundary = None; cycles = 0
    last = S if mutant else m5(S - 1)
    while True:
        cycles += 1
        lower = head == 0 or window_sum < best_sum
        final = head if lower else best_start
        bsum = final + G
        nstate = state
        if state == 'FILL':
            if tail == m5(G - 1): nstate = 'SLIDE'
        elif state == 'SLIDE':
            if head == last:
                nstate = 'END'
                boundary = m5(bsum - S) if bsum >= S else bsum
        # registers
        n_head, n_tail, n_ws = head, tail, window_sum
        if state == 'FILL':
            n_tail = m5(tail + 1); n_ws = (window_sum + count_change) & 0xFFFF
        else:
            n_head = m5(head + 1); n_tail = 0 if tail == m5(S - 1) else m5(tail + 1)
            n_ws = (window_sum + count_change) & 0xFFFF
        if state == 'SLIDE' and lower:
            best_sum, best_start = window_sum, head
        n_fh, n_ft = fetch_head, (0 if fetch_tail == m5(S - 1) else m5(fetch_tail + 1))
        if fetch_head != ((S - 1) & 31): n_fh = (fetch_head + 1) & 63
        n_hc = 0 if (fetch_head >> 5) & 1 else h[fetch_head & 31]
        n_tc = h[fetch_tail]
        n_cc = tail_count - head_count
        head, tail, window_sum = n_head, n_tail, n_ws
        fetch_head, fetch_tail = n_fh, n_ft
        head_count, tail_count, count_change = n_hc, n_tc, n_cc
        state = nstate
        if state == 'END':
            return boundary, cycles
def spec(h, M, G):
    S = M + G
    sums = [sum(h[(s + i) % S] for i in range(G)) for s in range(S)]
    q = min(range(S), key=lambda s: (sums[s], s))
    return (q + G) % S
random.seed(1)
bad_orig = bad_mut = diff = 0; n = 0
for M in range(2, 17):
    for G in range(1, 16):
        if M + G > 31: continue
        for _ in range(400):
            S = M + G
            kind = random.randrange(4)
            if kind == 0: h = [random.randrange(0, 4) for _ in range(S)]
            elif kind == 1: h = [random.randrange(0, 40) for _ in range(S)]
            elif kind == 2: h = [random.choice([0, 0, 1, 4095]) for _ in range(S)]
            else:
                h = [random.randrange(1, 10) for _ in range(S)]
            h = h + [random.randrange(0, 50) for _ in range(31 - S)]
            o, co = search(h, M, G, False); m, cm = search(h, M, G, True)
            e = spec(h, M, G); n += 1
            bad_orig += o != e; bad_mut += m != e; diff += o != m
print("cases", n, "original wrong", bad_orig, "mutant wrong", bad_mut, "differ", diff)
