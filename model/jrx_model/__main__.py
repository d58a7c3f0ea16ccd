import argparse

from . import release, rs, search


def print_search(trials):
    print("sync header search")
    print(f"  false lock per candidate     {search.false_lock_probability():.3e}  (2^-50)")
    print(f"  random candidates per frame  {search.candidates_per_frame():.3f}")
    print(f"  frames per second            {search.frames_per_second():.4e}")
    rate = search.false_lock_rate()
    years = 1 / rate / (365.25 * 86400)
    print(f"  false locks per second       {rate:.3e}  (one in {years:.2f} years of hunting)")
    print(f"  expected hunt, formula       {search.expected_hunt_frames():.3f} frames")
    simulated = search.simulate_hunt_frames(trials=trials)
    print(f"  expected hunt, simulated     {simulated:.3f} frames ({trials} runs)")


def duration(seconds):
    for unit, size, least in (("years", 365.25 * 86400, 1), ("days", 86400, 2), ("hours", 3600, 2), ("minutes", 60, 2)):
        if seconds >= least * size:
            return f"{seconds / size:.3g} {unit}"
    return f"{seconds:.3g} seconds"


def print_loss_rates(bit_error_ratio, lanes):
    print("lock loss of a healthy lane")
    print(f"  bit error ratio              {bit_error_ratio:.2e}")
    print(f"  header miss probability      {search.header_miss_probability(bit_error_ratio):.4e}")
    print(f"  header positions per second  {search.frames_per_second():.4e}")
    print(f"  misses  {'per lane':12s}  {'once in':15s}  {f'{lanes} lanes':12s}  once in")
    for misses in (search.FORMER_LOSS_MISSES, search.LOSS_MISSES):
        lane = search.loss_rate(misses, bit_error_ratio)
        die = search.loss_rate(misses, bit_error_ratio, lanes)
        print(f"  {misses:6d}  {f'{lane:.3e}/s':12s}  {duration(1 / lane):15s}  {f'{die:.3e}/s':12s}  {duration(1 / die)}")
    print(f"  loss rule                    {search.LOSS_MISSES} misses in a row")


def print_release():
    for name, period in (("line rate", release.LINE_PERIOD), ("full rate", release.FULL_RATE_PERIOD)):
        figures = release.summary(period, release.PACING_BEATS)
        interval = release.mean_frame_interval(period, release.PACING_BEATS, 18)
        print(f"release and pacing, {name}")
        print(f"  period, beats                {figures['period']} cycles, {figures['beats']} beats")
        print(f"  beats read per period        {figures['reads']} (remainder {figures['remainder']})")
        print(f"  cycles without a read        {figures['idle_cycles']}")
        print(f"  first and last read cycle    {figures['first_read']}, {figures['last_read']}")
        print(f"  longest gap between reads    {figures['longest_gap']} cycles")
        print(f"  cycles per frame             {float(figures['frame_cycles']):.3f}")
        print(f"  mean cycles between starts   {float(interval):.3f} (over 18 codewords)")
        print(f"  start age growth             {float(figures['age_rate']):.3f} beats per cycle")
        window = float(figures['skew_cycles'])
        print(f"  skew window                  {figures['skew_beats']} beats, "
              f"{window:.2f} core cycles ({window / release.CORE_CLOCK * 1e9:.2f} ns)")


def print_drift(core_period, rx_period, age):
    ppm = release.offset_ppm(core_period, rx_period)
    periods = release.periods_to_flag(age, ppm)
    seconds = periods * release.LINE_PERIOD / release.CORE_CLOCK
    print(f"drift, periods of {core_period:.4f} and {rx_period:.3f} ns")
    print(f"  frequency offset             {ppm:.1f} ppm")
    print(f"  start age per period         {release.drift_beats(ppm):.3f} beats")
    print(f"  {f'flagged from age {age} after':29s}{periods:.1f} periods ({seconds * 1e3:.3f} ms)")


def print_schedule():
    print("key equation schedule")
    print("  cells  passes  cycles  with setup  fits 137")
    for cells in range(12, 25):
        row = rs.kes_schedule(cells)
        print(f"  {row['cells']:5d}  {row['passes']:6d}  {row['cycles']:6d}  {row['cycles_with_setup']:10d}  "
              f"{'yes' if row['fits'] else 'no'}")


def main():
    parser = argparse.ArgumentParser(prog="jrx_model")
    parser.add_argument("--trials", type=int, default=10000)
    commands = parser.add_subparsers(dest="command")
    loss = commands.add_parser("loss-rates", help="lock losses of a healthy lane after four and after eight misses")
    loss.add_argument("--ber", type=float, default=search.RATED_BIT_ERROR_RATIO)
    loss.add_argument("--lanes", type=int, default=search.DIE_LANES)
    arguments = parser.parse_args()

    if arguments.command == "loss-rates":
        print_loss_rates(arguments.ber, arguments.lanes)
        return
    print_search(arguments.trials)
    print_release()
    print_drift(0.8889, 1.580, 32)
    print_schedule()


if __name__ == "__main__":
    main()
