#!/usr/bin/env python3
# ============================================================================
# run_mutants.py : faulty copies of irc_regs that the testbench must reject
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = ["irc_clock_gate.sv", "irc_regs_handshake.sv", "irc_regs.sv"]
MODELS = ["ICGx1_ASAP7_75t_R.sv", "irc_sync_model.sv"]

# Name, file, original text, faulty text
MUTANTS = [
    ("release delayed by the synchronizer", "irc_regs.sv",
     "assign fabric_reset = ~hresetn & ~hresetn_sync;",
     "assign fabric_reset = ~hresetn_sync;"),
    ("read without wait state", "irc_regs.sv",
     "hreadyout_q <= ~(accept & ~hwrite);",
     "hreadyout_q <= 1'b1;"),
    ("no configuration after hresetn", "irc_regs.sv",
     "      config_pending_q <= 1'b1;\n    end else if (config_write)",
     "      config_pending_q <= 1'b0;\n    end else if (config_write)"),
    ("core request ignored", "irc_regs.sv",
     "assign config_send = config_pending_q | config_wanted_sync;",
     "assign config_send = config_pending_q;"),
    ("clears not merged", "irc_regs.sv",
     "assign clear_write = write_ctrl & hwdata[2] & ~clear_pending_q & ~clear_busy;",
     "assign clear_write = write_ctrl & hwdata[2];"),
    ("snapshot copy not reset", "irc_regs.sv",
     "      snapshot_q <= '0;",
     "      snapshot_q <= snapshot_hold_q;"),
    ("holding register reloaded before the acknowledge falls", "irc_regs_handshake.sv",
     "assign source_load = source_send & ~request_q & ~acknowledge_sync & ~source_reset;",
     "assign source_load = source_send & ~request_q & ~source_reset;"),
    ("holding register loaded during reset", "irc_regs_handshake.sv",
     "assign source_load = source_send & ~request_q & ~acknowledge_sync & ~source_reset;",
     "assign source_load = source_send & ~request_q & ~acknowledge_sync;"),
    ("unmapped address aliased", "irc_regs.sv",
     "  assign write_ctrl        = write_q & (address_q == ADDRESS_CTRL);",
     "  assign write_ctrl        = write_q & (address_q[3:0] == ADDRESS_CTRL[3:0]);"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--values", required=True)
    arguments = parser.parse_args()

    survivors = []
    for index, (name, target, original, faulty) in enumerate(MUTANTS):
        folder = os.path.join(arguments.build, f"mutant_{index}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        sources = []
        for file in RTL:
            with open(os.path.join(ROOT, "rtl", file)) as handle:
                text = handle.read()
            if file == target:
                if text.count(original) != 1:
                    print(f"mutant {index} ({name}): original text not found once in {file}")
                    return 1
                text = text.replace(original, faulty)
            path = os.path.join(folder, file)
            with open(path, "w") as handle:
                handle.write(text)
            sources.append(path)

        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ps/1ps",
             "--top-module", "tb_irc_regs", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
             "-Mdir", os.path.join(folder, "sim"), "-o", "Vtb_irc_regs"]
            + [os.path.join(HERE, file) for file in MODELS] + sources
            + [os.path.join(HERE, "handshake_monitor.sv"), os.path.join(HERE, "tb_irc_regs.sv")],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"mutant {index} ({name}): build failed")
            print(build.stdout[-2000:], build.stderr[-2000:])
            return 1

        run = subprocess.run(
            [os.path.join(folder, "sim", "Vtb_irc_regs"), "+verilator+seed+1",
             f"+reset_values={arguments.values}", "+reset_rounds=300"],
            capture_output=True, text=True)
        errors = [line for line in run.stdout.splitlines() if line.startswith("ERROR")]
        if run.returncode == 0:
            survivors.append(name)
            print(f"mutant {index} ({name}): SURVIVED")
        else:
            print(f"mutant {index} ({name}): killed, {errors[0] if errors else run.stdout[-200:]}")

    if survivors:
        print(f"{len(survivors)} mutants survived")
        return 1
    print(f"all {len(MUTANTS)} mutants killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
