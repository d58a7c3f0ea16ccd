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
        print(f"  skew window                  {figures['skew_beats']} beats, "
              f"{float(figures['skew_cycles']):.2f} core cycles")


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
    arguments = parser.parse_args()
    print_search(arguments.trials)
    print_release()
    print_schedule()


if __name__ == "__main__":
    main()
