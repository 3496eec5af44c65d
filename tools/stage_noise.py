# Reset noise figures from laypnr's stage logs

import re
import sys
from pathlib import Path

WARNING = re.compile(r"\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: "
                     r"(\S+) may move by ([0-9.]+) of the supply\.")
STAGE_LOG = re.compile(r"^(\d)_(\d)_\w+$")
STAGE_END = "Elapsed time:"

# Smallest figure that laypnr printed in RSZ-9971. On copies of layout r12's placed and clock-tree
# databases, the reset pad's net and a reset buffer's net were made dont_touch, and their length,
# driver (buf_1 to buf_16) and set_load were varied before repair_design and repair_timing. The
# figures fell no lower than 0.62 before the warning went, so a log without it can still hold a
# reset net between the check's limit and 0.62.
SMALLEST_PRINTED = 0.62


def later_stages(folder, stages):
    """Stages after global placement that have metrics but are not listed."""
    found = []
    for metrics in sorted(folder.glob("*.json")):
        match = STAGE_LOG.match(metrics.stem)
        if match and (int(match[1]), int(match[2])) >= (3, 3) and metrics.stem not in stages:
            found.append(metrics.stem)
    return found


def read_warning(path, number, line):
    """Figure, net and count of a warning line, None for another line, an error for one unread."""
    if "RSZ-9971" not in line and "of the supply" not in line:
        return None
    match = WARNING.search(line)
    if not match:
        raise ValueError(f"{path} line {number}: cannot read '{line.strip()[:100]}'")
    return float(match[3]), match[2], int(match[1])


def read_stage(path):
    """Worst figure, net and count of the RSZ-9971 warnings of one stage log."""
    worst = None
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith(STAGE_END):
            ended = True
        warning = read_warning(path, number, line)
        if warning and (worst is None or warning[0] > worst[0]):
            worst = warning
    if not ended:
        raise ValueError(f"{path} has no '{STAGE_END}' line, so the stage did not finish")
    return worst


def main(folder, output, stages):
    folder = Path(folder)
    stages = list(stages) + later_stages(folder, stages)
    lines = [f"floor\t{SMALLEST_PRINTED}"]
    failed = False
    print(f"Reset noise figures of the layout tool in {folder}")
    for stage in stages:
        path = folder / f"{stage}.log"
        if not path.exists():
            lines.append(f"error\t{path} is missing")
            print(f"  {stage}: {path} is missing")
            failed = True
            continue
        try:
            worst = read_stage(path)
        except ValueError as error:
            lines.append(f"error\t{error}")
            print(f"  {stage}: {error}")
            failed = True
            continue
        if worst is None:
            lines.append(f"stage\t{stage}\t-\t-\t-")
            print(f"  {stage}: none")
        else:
            lines.append(f"stage\t{stage}\t{worst[0]:.2f}\t{worst[1]}\t{worst[2]}")
            print(f"  {stage}: {worst[0]:.2f} on {worst[1]}, {worst[2]} flagged")
    Path(output).write_text("\n".join(lines) + "\n")
    return 2 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: stage_noise.py LOG_FOLDER OUTPUT STAGE...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
