# Reset noise probes from laypnr's logs

import sys
from pathlib import Path

from stage_noise import read_warning


def read_probe(path, probe):
    """Change, figure, named net and count of one probe log, or None for the figure."""
    change = None
    ended = False
    warnings = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith(f"Probe {probe}: changed "):
            change = line.split(": changed ", 1)[1].strip()
        if line.strip() == f"Probe {probe} finished":
            ended = True
        warning = read_warning(path, number, line)
        if warning:
            warnings.append(warning)
    if not ended:
        raise ValueError(f"{path} has no 'Probe {probe} finished' line, so the probe did not finish")
    if change is None:
        raise ValueError(f"{path} does not say what probe {probe} changed")
    if len(warnings) > 1:
        raise ValueError(f"{path} holds {len(warnings)} warnings, where the one repair prints at most one")
    return change, warnings[0] if warnings else None


def main(folder, output, probes):
    folder = Path(folder)
    rows = []
    errors = []
    print(f"Reset noise probes in {folder}")
    for probe in probes:
        path = folder / f"probe_{probe}.log"
        try:
            if not path.exists():
                raise ValueError(f"{path} is missing")
            change, warning = read_probe(path, probe)
        except ValueError as error:
            print(f"  {probe}: {error}")
            rows.append((probe, "", "error", "", ""))
            errors.append(f"{probe}: {error}")
            continue
        if warning is None:
            rows.append((probe, change, "none printed", "", ""))
        else:
            rows.append((probe, change, f"{warning[0]:.2f}", warning[1], str(warning[2])))
        print(f"  {probe}: {rows[-1][2]} {rows[-1][3]}".rstrip())

    header = ("probe", "change", "figure", "named net", "flagged")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    Path(output).write_text("\n".join(table + errors) + "\n")
    print("\n".join(table))
    return 2 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: noise_probes.py LOG_FOLDER OUTPUT PROBE...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
