"""Tests of the change order's SPEF merge and the flow's source times."""
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spef"
MERGE = ROOT / "flow" / "scripts" / "spef_merge.py"
TIMES = ROOT / "flow" / "scripts" / "source_times.py"
failures = []


def check(name, condition):
    print(f"{'pass' if condition else 'FAIL'}: {name}")
    if not condition:
        failures.append(name)


def merge(work, extracted, estimated):
    out = work / "merged.spef"
    result = subprocess.run([sys.executable, MERGE, "--extracted", extracted, "--estimated",
                             estimated, "--out", out], capture_output=True, text=True)
    return result, out.read_text() if out.exists() else ""


def sections(text):
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        nets[block.split()[0]] = block.split("*END")[0]
    return nets


def spef_merge(work):
    result, text = merge(work, CASES / "extracted.spef", CASES / "estimated.spef")
    check("merge runs", result.returncode == 0)
    check("merge counts", "1 nets extracted, 2 estimated (1 new), 1 coupling" in result.stdout)
    nets = sections(text)
    check("unchanged net keeps its extraction", "*1" in nets and "1 *1:1 0.001" in nets["*1"])
    check("coupling to a changed net grounded", "2 *1:1 0.002\n" in nets.get("*1", ""))
    check("changed net estimated", "n2" in nets and "*2" not in nets)
    check("estimate in picofarads", "1 n2:1 0.0015\n" in nets.get("n2", ""))
    check("estimate in ohms", "1 u\\/b:Y n2:1 50\n" in nets.get("n2", ""))
    check("new net estimated", "eco_net" in nets)

    lines = (CASES / "extracted.spef").read_text().splitlines(keepends=True)
    cut = work / "cut.spef"
    cut.write_text("".join(lines[:28]))
    result, _ = merge(work, cut, CASES / "estimated.spef")
    check("section without end rejected", result.returncode != 0 and "no *END" in result.stderr)


def source_times(work):
    repo = work / "repo"
    repo.mkdir()
    subprocess.run(["git", "init", "-q", repo], check=True)
    source = repo / "a.v"
    source.write_text("module a; endmodule\n")
    subprocess.run(["git", "-C", repo, "add", "a.v"], check=True)
    record = work / "times.json"
    os.utime(source, (1_000_000, 1_000_000))
    subprocess.run([sys.executable, TIMES, record], cwd=repo, check=True, capture_output=True)
    os.utime(source, (2_000_000, 2_000_000))
    subprocess.run([sys.executable, TIMES, record], cwd=repo, check=True, capture_output=True)
    check("same content gets its recorded time", source.stat().st_mtime == 1_000_000)
    source.write_text("module a (input x); endmodule\n")
    os.utime(source, (3_000_000, 3_000_000))
    subprocess.run([sys.executable, TIMES, record], cwd=repo, check=True, capture_output=True)
    check("new content keeps its own time", source.stat().st_mtime == 3_000_000)


with tempfile.TemporaryDirectory() as tmp:
    spef_merge(pathlib.Path(tmp))
    source_times(pathlib.Path(tmp))
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
