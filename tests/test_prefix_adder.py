"""Exhaustive test of the prefix adder that sums the coarse lane totals.

The workload of the locked bench never sets bit 8 of both addends of lane 3's closing sum,
so a lost carry term in the adder's first prefix level outlives it. This test adds every
pair of operands at the widths up to the lanes' 11 bits and compares the sum with the plain
one. The second test gives it a copy of the adder with one carry term removed and expects a
failure, so that a broken bench does not pass unseen.
"""

import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ADDER = ROOT / "rtl" / "prefix_adder.sv"
WIDTHS = range(2, 12)

BENCH = """
module prefix_adder_tb;
  int errors = 0;
  for (genvar w = %(low)d; w <= %(high)d; w++) begin : g_width
    logic [w-1:0] a, b, sum;
    prefix_adder #(.WIDTH(w)) dut (.a, .b, .sum);
    initial begin
      for (int i = 0; i < (1 << w); i++) begin
        for (int j = 0; j < (1 << w); j++) begin
          a = w'(i);
          b = w'(j);
          #1;
          if (sum !== w'(i + j)) errors++;
        end
      end
    end
  end
  initial begin
    #(%(end)d);
    $display("ERRORS %%0d", errors);
    $finish;
  end
endmodule
"""


def run_bench(adder, folder):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on the PATH"
    bench = folder / "prefix_adder_tb.sv"
    bench.write_text(BENCH % {"low": WIDTHS.start, "high": WIDTHS.stop - 1, "end": (1 << 2 * (WIDTHS.stop - 1)) + 10})
    build = subprocess.run(
        [verilator, "--binary", "--timing", "-Wno-lint", "-Wno-style", "-Mdir", str(folder / "obj"),
         "--top-module", "prefix_adder_tb", str(adder), str(bench)],
        capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([str(folder / "obj" / "Vprefix_adder_tb")], capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    found = re.search(r"^ERRORS (\d+)$", run.stdout, re.MULTILINE)
    assert found, "no ERRORS line in the bench's output:\n" + run.stdout
    return int(found.group(1))


def test_every_sum_up_to_11_bits(tmp_path):
    assert run_bench(ADDER, tmp_path) == 0


def test_bench_catches_a_lost_carry_term(tmp_path):
    text = ADDER.read_text()
    term = "(group_propagate[l][i] & group_generate[l][i-DISTANCE])"
    assert text.count(term) == 1, "the carry term of the prefix join is not in the adder as expected"
    broken = tmp_path / "prefix_adder.sv"
    broken.write_text(text.replace(term, "1'b0"))
    assert run_bench(broken, tmp_path) > 0
