#!/usr/bin/env python3
# ============================================================================
# update_proof.py : proof that the closing-cycle update is redundant
# ============================================================================
# Usage: update_proof.py [--fault]
#
# The patched irc_sequencer_causes gathers a slot's causes on
# update = counting & ~close. A copy of it here carries shadow registers
# that also gather in the closing cycle (update = counting), and SymbiYosys
# proves by k-induction, on the whole patched sequencer, that the shadow
# equals the real registers whenever an RB-slot is open and that both give
# the same new causes in every cycle after a reset. --fault loads the
# shadow's NO_SOFT with the wrong polarity, and a shadow assertion must then
# fail.

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TREE = os.path.join(ROOT, "build", "eco", "rejection_causes", "rtl")
FILES = ["irc_pkg.sv", "irc_sequencer_counter.sv", "irc_sequencer_causes.sv", "irc_sequencer.sv"]


def fail(message):
    sys.exit(f"update-proof: FAIL, {message}")


def edit(text, old, new):
    if text.count(old) != 1:
        fail(f"anchor not found exactly once: {old.strip()[:60]}")
    return text.replace(old, new)


SHADOW = """
  // Shadow of the causes with the update left on in the closing cycle
  logic shadow_no_soft_q;
  logic shadow_timing_q;
  logic reset_seen_q = 1'b0;
  logic [3:0] shadow_causes_new;

  always_ff @(posedge clk) begin
    if (start) begin
      shadow_no_soft_q <= {LOAD};
      shadow_timing_q  <= 1'b0;
    end else if (counting_all) begin
      shadow_no_soft_q <= shadow_no_soft_q | beat_no_soft;
      shadow_timing_q  <= shadow_timing_q | beat_timing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  assign shadow_causes_new = {set_dropped,
                              reject & (shadow_timing_q | (close & ~check_cycle) | (check_cycle & first_beat & ~tone_sos)),
                              reject & shadow_no_soft_q, reject & slot_no_set_q};

  always_comb begin
    if (reset_seen_q) begin
      shadow_open: assert (!open || (shadow_no_soft_q == slot_no_soft_q && shadow_timing_q == slot_timing_q));
      shadow_causes: assert (shadow_causes_new == causes_new);
    end
  end

endmodule
"""


def main():
    fault = sys.argv[1:] == ["--fault"]
    if sys.argv[1:] not in ([], ["--fault"]):
        fail("usage: update_proof.py [--fault]")
    for name in FILES:
        if not os.path.isfile(os.path.join(TREE, name)):
            fail(f"no {name} under {TREE}: run make eco-tree first")

    work = os.path.join(ROOT, "build", "eco", "update_proof", "fault" if fault else "proof")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name in FILES:
        shutil.copy(os.path.join(TREE, name), work)

    # Shadow and its ports
    path = os.path.join(work, "irc_sequencer_causes.sv")
    text = open(path).read()
    text = edit(text, "  input  logic       update,\n",
                "  input  logic       update,\n  input  logic       counting_all,\n  input  logic       open,\n")
    text = edit(text, "\nendmodule\n", SHADOW.replace("{LOAD}", "soft_valid" if fault else "~soft_valid"))
    open(path, "w").write(text)

    path = os.path.join(work, "irc_sequencer.sv")
    text = open(path).read()
    text = edit(text, "    .update      (counting & ~close),\n",
                "    .update      (counting & ~close),\n    .counting_all (counting),\n    .open        (slot_open_q),\n")
    open(path, "w").write(text)

    # read_slang flattens the sequencer, so its own simulation assertions
    # are removed by name and only the shadow's two are proved.
    with open(os.path.join(work, "update.sby"), "w") as sby:
        sby.write(f"""[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top irc_sequencer {' '.join(FILES)}
hierarchy -top irc_sequencer
chformal -remove t:$check c:*shadow_* %d
select -assert-count 2 t:$check
prep -top irc_sequencer

[files]
{chr(10).join(FILES)}
""")

    run = subprocess.run(["sby", "-f", "update.sby"], cwd=work, capture_output=True, text=True)
    log = run.stdout + run.stderr
    open(os.path.join(work, "sby.log"), "w").write(log)
    passed = run.returncode == 0 and "DONE (PASS" in log
    refused = "Assert failed in irc_sequencer: u_causes.shadow_" in log
    if fault:
        if refused and not passed:
            print("update-proof-fault: PASS, the wrong shadow was refused")
            return
        fail(f"the wrong shadow was not refused (see {work}/sby.log)")
    if passed:
        print("update-proof: PASS, the closing-cycle update changes no cause (k-induction)")
        return
    fail(f"proof not reached (see {work}/sby.log)")


if __name__ == "__main__":
    main()
