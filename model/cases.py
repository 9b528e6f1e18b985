# ============================================================================
# cases.py : writes the top-level test cases from the engine model
# ============================================================================

import argparse
import random
import sys
import tempfile
from pathlib import Path

from . import black76
from . import engine
from . import fp32
from . import funcs
from .black76 import from_float, to_float

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASE_FILES = ("grid.hex", "pos.hex", "batch.hex", "res.hex")

# ============================================================================
# FP32 patterns
# ============================================================================

POS_INF      = 0x7F80_0000
NEG_INF      = 0xFF80_0000
POS_ZERO     = 0x0000_0000
NEG_ZERO     = 0x8000_0000
SUB_SMALLEST = 0x0000_0001
SUB_LARGEST  = 0x807F_FFFF

# Every field gets a NaN of its own, so quiet, signalling and negative NaNs
# all reach the units.
FIELD_NANS = {
    "F":     0x7FC0_0000,
    "K":     0xFFC0_0000,
    "sigma": 0x7F80_0001,
    "T":     0xFFFF_FFFF,
    "r":     0x7FA0_0000,
    "P":     0x7FFF_FFFF,
}

Q_MIN = -(1 << 31)
Q_MAX = (1 << 31) - 1

# ============================================================================
# Random positions and grids
# ============================================================================

def f32(value):
    return from_float(value)


def random_grid(rng):
    grid = []
    for _ in range(engine.SCENARIOS):
        grid.append(f32(rng.uniform(0.7, 1.3)))
        grid.append(f32(rng.uniform(0.6, 1.6)))
    return grid


def base_price(F, K, sigma, T, r, put):
    value = black76.price(to_float(F), to_float(K), to_float(sigma), to_float(T), to_float(r), put)
    return f32(value)


def make_position(F, K, sigma, T, r, q, put, account, P=None):
    F, K, sigma, T, r = (f32(value) for value in (F, K, sigma, T, r))
    if P is None:
        P = base_price(F, K, sigma, T, r, put)
    else:
        P = f32(P)
    return engine.Position(F, K, sigma, T, r, P, q, put, account)


def random_position(rng, account, moneyness=(0.6, 1.5)):
    F = f32(rng.uniform(20.0, 200.0))
    return make_position(
        F=to_float(F),
        K=to_float(F) * rng.uniform(*moneyness),
        sigma=rng.uniform(0.05, 0.9),
        T=rng.uniform(0.02, 3.0),
        r=rng.uniform(0.0, 0.08),
        q=rng.randint(-5000, 5000),
        put=rng.randrange(2),
        account=account,
    )

# ============================================================================
# Case container
# ============================================================================

class Case:
    def __init__(self, name, grid):
        self.name = name
        self.grid = grid
        self.batches = []

    def add_batch(self, positions, tlast=True, spare=None):
        if not 1 <= len(positions) <= engine.BATCH_LIMIT:
            raise ValueError(f"{self.name}: batch of {len(positions)} positions")
        if not tlast and len(positions) != engine.BATCH_LIMIT:
            raise ValueError(f"{self.name}: only a full batch may end without tlast")
        spare = spare or [0] * len(positions)
        beats = [engine.pack_position(position, bits) for position, bits in zip(positions, spare)]
        self.batches.append((beats, tlast))

    def positions(self):
        return [beat for beats, _ in self.batches for beat in beats]

# ============================================================================
# Cases
# ============================================================================

def workload_case():
    rng = random.Random(1001)
    case = Case("workload", random_grid(rng))
    for _ in range(4):
        positions = [random_position(rng, rng.randrange(engine.ACCOUNTS), (0.9, 1.1))
                     for _ in range(engine.BATCH_LIMIT)]
        case.add_batch(positions)
    return case


def account_runs(rng, count, first=None):
    accounts = []
    if first is not None:
        accounts += [first] * rng.randint(2, 8)
    while len(accounts) < count:
        accounts += [rng.randrange(engine.ACCOUNTS)] * rng.randint(2, 8)
    return accounts[:count]


def repeat_case():
    rng = random.Random(1002)
    case = Case("repeat", random_grid(rng))

    def batch(accounts):
        case.add_batch([random_position(rng, account) for account in accounts])

    # One account back to back
    batch([17] * 40)

    # Runs, then accounts recurring after 2 to 5 positions
    accounts = account_runs(rng, 64)
    for distance in range(2, 6):
        accounts += rng.sample(range(engine.ACCOUNTS), distance) * 2
    batch(accounts + [41] * 3)

    # Batch boundaries on one account
    batch(account_runs(rng, 57, first=41) + [9])
    for account in (9, 9, 33, 33):
        batch([account])
    accounts = [33] + account_runs(rng, 29)
    batch(accounts)
    batch([accounts[-1]])
    return case


def random_batch(rng, count):
    return [random_position(rng, rng.randrange(engine.ACCOUNTS)) for _ in range(count)]


def short_case():
    rng = random.Random(1003)
    case = Case("short", random_grid(rng))
    for count in (1, 2, 3, 17, 256):
        case.add_batch(random_batch(rng, count))
    case.add_batch(random_batch(rng, 256), tlast=False)
    return case


def unity_case():
    rng = random.Random(1005)
    case = Case("unity", [engine.FP_ONE] * engine.GRID_WORDS)
    for _ in range(2):
        case.add_batch(random_batch(rng, 64))
    return case


def regrid_case():
    rng = random.Random(1006)
    case = Case("regrid", random_grid(rng))
    for _ in range(2):
        case.add_batch(random_batch(rng, 32))
    return case

# ============================================================================
# Special values
# ============================================================================

def field_special_batch(rng):
    positions = []
    account = 1
    for field in engine.WORD_FIELDS:
        for value in (POS_INF, NEG_INF, FIELD_NANS[field], POS_ZERO, NEG_ZERO,
                      SUB_SMALLEST, SUB_LARGEST):
            position = random_position(rng, account)
            positions.append(position._replace(**{field: value}))
            account += 1
    return positions


def saturation_batch(rng):
    def option(account, q, P=None):
        position = random_position(rng, account)._replace(q=q)
        return position if P is None else position._replace(P=P)

    huge = f32(1e30)
    large = f32(2e10)
    negative_huge = f32(-1e30)
    negative_large = f32(-2e10)
    nan = FIELD_NANS["P"]

    # Two losses of about 1e14 pass the 64-bit limit of Q47.16 before the
    # opposite loss arrives, so the result depends on the order of additions.
    return [
        option(0, Q_MAX),
        option(1, Q_MIN),
        option(2, 0),
        option(3, 1000, huge),
        option(4, -1000, huge),
        option(5, 7, POS_INF),
        option(6, -7, POS_INF),
        option(7, 5000, large),
        option(7, 5000, large),
        option(7, -2500, large),
        option(8, 5000, negative_large),
        option(9, 3, POS_INF),
        option(8, 5000, negative_large),
        option(9, 3, NEG_INF),
        option(8, -2500, negative_large),
        option(10, 11, nan),
        option(11, Q_MAX, negative_huge),
        option(10, -4000, f32(3e9)),
        option(12, 0, nan),
        option(13, Q_MIN, large),
        option(13, Q_MIN, large),
    ]


def tie_positions(rng, grid, wanted):
    found = []
    for _ in range(4000):
        put = rng.randrange(2)
        F = rng.uniform(20.0, 200.0)
        ratio = rng.uniform(1.05, 1.5)
        position = make_position(
            F=F,
            K=F / ratio if put else F * ratio,
            sigma=rng.uniform(0.05, 0.15),
            T=rng.uniform(0.02, 0.1),
            r=rng.uniform(0.0, 0.08),
            q=rng.randint(1, 5000),
            put=put,
            account=0,
            P=rng.uniform(0.01, 2.0),
        )
        sums = engine.batch_sums(grid, [position])
        values = [row[0] for row in sums]
        margin, index = engine.reduce_account(values)
        holders = values.count(margin)
        if index > 0 and 2 <= holders < engine.SCENARIOS:
            found.append(position)
            if len(found) == wanted:
                return found
    raise RuntimeError(f"found {len(found)} of {wanted} positions with tied maxima")


def out_of_money_batch(rng, grid):
    all_zero_call = make_position(F=20.0, K=60.0, sigma=0.05, T=0.02, r=0.01, q=100, put=0,
                                  account=20, P=0.5)
    all_zero_put = make_position(F=200.0, K=60.0, sigma=0.05, T=0.02, r=0.01, q=-40, put=1,
                                 account=21, P=0.25)
    partial = [position._replace(account=22 + number)
               for number, position in enumerate(tie_positions(rng, grid, 6))]
    return [all_zero_call, all_zero_put] + partial


def mixed_batch(rng):
    accounts = [rng.randrange(10) for _ in range(40)]
    positions = [random_position(rng, account) for account in accounts]
    for number, position in enumerate(positions):
        if position.account == 3 and number >= 20:
            positions[number] = position._replace(P=FIELD_NANS["P"])
            break
    for number, position in enumerate(positions):
        if position.account == 4 and number >= 10:
            positions[number] = position._replace(P=NEG_INF, q=abs(position.q) + 1)
            break
    return positions


# ============================================================================
# Rounding and range corners inside the tiles
# ============================================================================

def forward_for(a, target):
    """F whose product with the grid factor a rounds to target exactly."""
    guess = f32(to_float(target) / to_float(a))
    for step in range(64):
        for F in (guess + step, guess - step):
            if fp32.mul(F, a) == target:
                return F
    raise RuntimeError(f"no F gives {target:08x} with factor {a:08x}")


def flush_edge_position(grid, tile, account):
    """Position whose m of point 0 rounds up to 2^-159 and flushes to zero."""
    a = grid[4 * tile]
    for step in range(1, 400):
        K = f32(2.0 ** 40) + 977 * step
        invk = funcs.recip(K)
        invk_mant = (invk & 0x7F_FFFF) | 0x80_0000
        fs_mant = -(-((1 << 47) - (1 << 22)) // invk_mant)
        if fs_mant * invk_mant >= 1 << 47:
            continue

        # Exponents add to 2^-33 before the carry out of rounding
        fs = ((94 - ((invk >> 23) & 0xFF)) << 23) | (fs_mant & 0x7F_FFFF)
        try:
            F = forward_for(a, fs)
        except RuntimeError:
            continue
        return engine.Position(F, K, f32(0.3), f32(1.0), f32(0.02), 0, 1, 0, account)
    raise RuntimeError("no position found at the flush edge")


def corner_batch(grid):
    positions = []

    # Deep call whose tf - tk rounds up to 8.0 on the carry out of rounding
    # (adder 0 of tile 0, point 1)
    positions.append(engine.Position(
        F=forward_for(grid[2], f32(8.0)), K=f32(2.0 ** -23), sigma=f32(0.2), T=f32(0.25), r=0,
        P=f32(100.0), q=-3, put=0, account=50))

    # Price 16.0 exactly, half an ulp of P, so P - price is a tie that the
    # sticky bit alone decides (adder 1 of tile 0, point 0)
    positions.append(engine.Position(
        F=forward_for(grid[0], f32(116.0)), K=f32(100.0), sigma=f32(0.02 / to_float(grid[1])), T=f32(0.25),
        r=0, P=f32(1.5 * 2.0 ** 28), q=1, put=0, account=51))

    # m just below 2^-159 before rounding (multiplier 2 of tile 2)
    positions.append(flush_edge_position(grid, 2, 52))

    # A butterfly of low-volatility calls peaks in scenario 6, whose middle leg
    # has m = 1.0 exactly, so log(1.0) = +0 decides the margin (tile 3)
    F = forward_for(grid[12], f32(64.0))
    for K, q in ((to_float(F) * 1.16, -1000), (64.0, 2000), (to_float(F) * 1.195, -1000)):
        positions.append(engine.Position(F, f32(K), f32(0.002), f32(1.0), 0, 0, q, 0, 53))

    # x of tile 5, point 0, has 13 trailing zeros and lies 16 binades below hv,
    # so its sticky bit alone rounds d1 up. The pattern was found by a search
    # over F and sigma. A deep call with q = -1e7 puts the margin on scenario
    # 10, the largest price factor.
    positions.append(engine.Position(0x4254_FF57, f32(64.0), 0x402D_BE1F, f32(1.0), f32(0.01), 0, 5000, 0, 54))
    positions.append(engine.Position(f32(100.0), f32(50.0), f32(0.01), f32(0.5), 0, 0, -10_000_000, 0, 54))

    # A butterfly peaking in scenario 4 (tile 2, point 0). In its middle leg
    # the significand product of tf = fs x n1 (multiplier 4) lies 0x25f10
    # above a rounding midpoint, less than 2^19, so the carry into product
    # bit 19 decides the rounding. F was found by a search upwards from 72.0.
    F = 0x4290_007B
    fs = to_float(fp32.mul(F, grid[8]))
    for ratio, q in ((0.97, -1000), (1.0, 2000), (1.03, -1000)):
        positions.append(engine.Position(F, f32(fs * ratio), f32(0.005), f32(0.5), f32(0.02), 0, q, 0, 55))

    # tf of tile 0, point 0, rounds up to 64.0 on the carry out of rounding
    # (multiplier 4), so its rounded exponent lies one above the normalized
    # one. The call was found by a search over sigma, with F and K scaled
    # together until fs x n1 fell within half an ulp below 64.0. With q
    # positive, a tf lost to zero puts the margin on scenario 0.
    positions.append(engine.Position(0x42D0_FB66, 0x42BC_1576, 0x3E4D_4FDF, f32(0.5), f32(0.02), 0, 1000, 0, 56))
    return positions


def special_case():
    rng = random.Random(1004)
    case = Case("special", random_grid(rng))
    for positions in (field_special_batch(rng), saturation_batch(rng),
                      out_of_money_batch(rng, case.grid), mixed_batch(rng), corner_batch(case.grid)):
        case.add_batch(positions, spare=[rng.getrandbits(25) for _ in positions])
    return case


CASES = {
    "workload": workload_case,
    "repeat":   repeat_case,
    "short":    short_case,
    "special":  special_case,
    "unity":    unity_case,
    "regrid":   regrid_case,
}

# ============================================================================
# Files and summary
# ============================================================================

def write_case(case, folder):
    results = []
    counts = dict.fromkeys(("empty", "high", "low", "ties", "ties_above_zero"), 0)
    for beats, _ in case.batches:
        sums = engine.batch_sums(case.grid, beats)
        used = {engine.unpack_position(beat).account for beat in beats}
        for account in range(engine.ACCOUNTS):
            values = [sums[scenario][account] for scenario in range(engine.SCENARIOS)]
            margin, index = engine.reduce_account(values)
            counts["empty"] += account not in used
            counts["high"] += margin == engine.SUM_MAX
            counts["low"] += margin == engine.SUM_MIN
            if account in used and values.count(margin) > 1:
                counts["ties"] += 1
                counts["ties_above_zero"] += index > 0
        results += engine.reduce_sums(sums)

    lines = {
        "grid.hex": [f"{word:08x}" for word in case.grid],
        "pos.hex": [f"{beat:064x}" for beat in case.positions()],
        "batch.hex": [f"{len(beats):03x}{int(tlast):x}" for beats, tlast in case.batches],
        "res.hex": [f"{beat:032x}" for beat in results],
    }
    folder.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        (folder / name).write_text("\n".join(lines[name]) + "\n")

    return (f"{case.name:<9} {len(case.positions()):>9} {len(case.batches):>7} {counts['empty']:>7} "
            f"{counts['high']:>10} {counts['low']:>10} {counts['ties']:>6} {counts['ties_above_zero']:>13}")


SUMMARY_TITLE = (f"{'case':<9} {'positions':>9} {'batches':>7} {'empty':>7} "
                 f"{'at maximum':>10} {'at minimum':>10} {'ties':>6} {'ties above 0':>13}")


def write_cases(out, quiet=False):
    if not quiet:
        print(SUMMARY_TITLE)
    for name, build in CASES.items():
        summary = write_case(build(), Path(out) / name)
        if not quiet:
            print(summary)


def first_difference(expected_dir, actual_dir):
    for name in CASES:
        for file_name in CASE_FILES:
            expected_path = Path(expected_dir) / name / file_name
            actual_path = Path(actual_dir) / name / file_name
            if not actual_path.exists():
                return f"{actual_path}: missing"
            expected = expected_path.read_text().splitlines()
            actual = actual_path.read_text().splitlines()
            for number in range(max(len(expected), len(actual))):
                want = expected[number] if number < len(expected) else "<end of file>"
                have = actual[number] if number < len(actual) else "<end of file>"
                if want != have:
                    return f"{actual_path}:{number + 1}: expected {want}, found {have}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()

    if not args.check:
        write_cases(args.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, quiet=True)
        difference = first_difference(scratch, args.out)
    if difference:
        print(f"FAIL {difference}")
        return 1
    print(f"PASS {args.out} matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
