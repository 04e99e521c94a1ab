import argparse
import sys
from pathlib import Path


def read_session(path):
    session = {"name": path.stem, "notes": [], "results": [], "classes": [], "paths": [], "problems": []}
    if not path.exists():
        session["problems"].append(f"{path.name}: no report")
        return session
    lines = path.read_text().splitlines()
    header = next((line.split() for line in lines if line.startswith("SESSION ")), None)
    checks = header[3:] if header else []
    for line in lines:
        words = line.split()
        if line.startswith("RESULT "):
            session["results"].append((words[1], words[2], words[3], float(words[4]), float(words[5]), int(words[6])))
        elif line.startswith("CLASS "):
            session["classes"].append((words[1], words[2], words[3], words[4], words[5], int(words[6]), float(words[7])))
        elif line.startswith("PATH "):
            fields = [field.strip() for field in line.split("|")]
            head = fields[0].split()
            session["paths"].append((head[1], head[2], head[3], int(head[4]), float(head[5]), " ".join(head[6:]),
                                     fields[1], fields[2], fields[3]))
        elif line.startswith("FAIL "):
            session["problems"].append(f"{path.name}: {line[5:]}")
        elif line.startswith(("LINK ", "ANNOTATION ")):
            session["notes"].append(line)
    if not header:
        session["problems"].append(f"{path.name}: the session wrote no header")
    if "DONE" not in lines:
        session["problems"].append(f"{path.name}: the session did not finish")
    reported = {result[2] for result in session["results"]}
    if header and not session["problems"] and set(checks) != reported:
        session["problems"].append(f"{path.name}: checks {' '.join(checks)} asked, {' '.join(sorted(reported))} reported")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--inputs", default="")
    arguments = parser.parse_args()

    sessions = [read_session(path) for path in arguments.reports]
    out = [f"Flat timing of mlu: {arguments.inputs}", ""] if arguments.inputs else []

    # SLACK TABLE
    out.append(f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'violating':>9}")
    failures = []
    for session in sessions:
        for mode, corner, check, worst, total, violating in session["results"]:
            out.append(f"{mode:6} {corner:6} {check:6} {worst:9.1f} {total:11.1f} {violating:9d}")
            if worst < 0:
                failures.append(f"{check} at {mode} {corner}: WNS {worst:.1f} ps, {violating} endpoints")
        failures += session["problems"]
    out.append("")

    # VIOLATIONS BY LEVEL
    classes = [entry for session in sessions for entry in session["classes"]]
    if classes:
        out.append("Violating endpoints by the levels where they start and end")
        out.append(f"{'mode':6} {'corner':6} {'check':6} {'from':6} {'to':6} {'endpoints':>9} {'worst ps':>9}")
        for mode, corner, check, start, end, count, worst in classes:
            out.append(f"{mode:6} {corner:6} {check:6} {start:6} {end:6} {count:9d} {worst:9.1f}")
        out.append("")

    # LINK AND ANNOTATION
    for session in sessions:
        for note in session["notes"]:
            out.append(f"{session['name']}: {note}")
    out.append("")

    # WORST PATHS
    key = None
    for session in sessions:
        for mode, corner, check, rank, slack, start_level, end_level, start, end in session["paths"]:
            if key != (mode, corner, check):
                key = (mode, corner, check)
                out.append(f"Worst {check} paths, {mode} at {corner}")
            out.append(f"  {rank}  {slack:8.1f} ps  {start_level} -> {end_level}  {start} -> {end}")
    out.append("")

    for failure in failures:
        out.append(f"FAIL  {failure}")
    out.append("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    text = "\n".join(out) + "\n"
    arguments.summary.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
