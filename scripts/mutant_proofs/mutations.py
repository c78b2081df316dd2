"""Survivors of sign-off's mutant check, written as edits of the RTL.

Every mutant is a list of (file, text, replacement) edits. Each text must
occur exactly once in its file. A mutant that sign-off drew for one instance
of a module gets a MUTANT parameter, which the parent sets for that instance
alone.
"""

import pathlib
import shutil

WRITER_PARAMETER = (
    "rtl/cn_bank_writer.sv",
    "module cn_bank_writer\n  import cn_pkg::*;\n(\n",
    "module cn_bank_writer\n  import cn_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n) (\n",
)

READER_PARAMETER = (
    "rtl/cn_bank_reader.sv",
    "module cn_bank_reader\n  import cn_pkg::*;\n(\n",
    "module cn_bank_reader\n  import cn_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n) (\n",
)

WRITE_LOAD = """\
    end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin
      write_active <= soc_shift[2];
      write_row <= arrival_row;
    end
"""

READ_LOAD = """\
    end else if (read_event) begin
      for (int b = 0; b < 16; b++) begin
        read_active[b] <= {1'b0, run_index[b]} < run_count;
        read_row[b] <= 4'((run_head + {4'd0, run_index[b]}) >> 4);
        lane_start[4*b +: 4] <= run_start[4*run_index[b] +: 4];
        lane_end[4*b +: 4] <= run_end[4*run_index[b] +: 4];
      end
    end
"""

CAPTURE_ENABLE = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_issued;
    end
  end
"""

OWNER_STEP = """\
        if (owner[o][j]) begin
          owner_active[o] = in_run[j];
          owner_group[o] = group[j];
          owner_start[o] = interval_start[j];
        end
"""

MUTANTS = {
    # write_row of bank 5, bit 3 of the load multiplexer output inverted
    "5": [
        WRITER_PARAMETER,
        ("rtl/cn_queue.sv", "    cn_bank_writer u_writer (\n",
         "    cn_bank_writer #(.MUTANT(b == 5)) u_writer (\n"),
        ("rtl/cn_bank_writer.sv", WRITE_LOAD,
         WRITE_LOAD.replace("write_row <= arrival_row;",
                            "write_row <= arrival_row ^ {MUTANT, 3'd0};")
         .replace("    end\n", "    end else begin\n"
                  "      write_row <= write_row ^ {MUTANT, 3'd0};\n    end\n")),
    ],
    # owner search, owner_active of output 3 after window position 2 stuck at 1
    "29": [
        ("rtl/cn_running_adder.sv", OWNER_STEP,
         OWNER_STEP + "        if (o == 3 && j == 2) begin\n"
         "          owner_active[o] = 1'b1;\n        end\n"),
    ],
    # capture_enable of queue macro 5 without reset
    "96": [
        READER_PARAMETER,
        ("rtl/cn_queue.sv", "    cn_bank_reader u_reader (\n",
         "    cn_bank_reader #(.MUTANT(m == 5)) u_reader (\n"),
        ("rtl/cn_bank_reader.sv", CAPTURE_ENABLE,
         "  if (MUTANT) begin : g_mutant\n"
         "    always_ff @(posedge clk) begin\n"
         "      capture_enable <= read_issued;\n"
         "    end\n"
         "  end else begin : g_original\n"
         + "".join("  " + line + "\n" for line in CAPTURE_ENABLE.splitlines())
         + "  end\n"),
    ],
    # lane_start loaded in every cycle
    "100": [
        ("rtl/cn_queue.sv", READ_LOAD,
         "    end else begin\n"
         "      if (read_event) begin\n"
         "        for (int b = 0; b < 16; b++) begin\n"
         "          read_active[b] <= {1'b0, run_index[b]} < run_count;\n"
         "          read_row[b] <= 4'((run_head + {4'd0, run_index[b]}) >> 4);\n"
         "          lane_end[4*b +: 4] <= run_end[4*run_index[b] +: 4];\n"
         "        end\n"
         "      end\n"
         "      for (int b = 0; b < 16; b++) begin\n"
         "        lane_start[4*b +: 4] <= run_start[4*run_index[b] +: 4];\n"
         "      end\n"
         "    end\n"),
    ],
    # reg_valid stuck at 1
    "104": [
        ("rtl/cn_config.sv", "      reg_valid <= busy && word == 4'd4 && op[1];\n",
         "      reg_valid <= 1'b1;\n"),
    ],
    # read strobe of queue macro 0 in every read phase
    "109": [
        ("rtl/cn_queue.sv", "        read <= slot_aligned && enable_next && !write_next;\n",
         "        read <= (m == 0 ? 1'b1 : slot_aligned && enable_next) && !write_next;\n"),
    ],
}

# known to change the pins, so a proof of these must fail
CONTROLS = {
    # mutant 30 of the same draw, caught by the testbench
    "30": [
        ("rtl/cn_translator.sv", "      word <= {word[1:0], bn_valid && bn_soc};\n",
         "      word <= {word[1:0], bn_valid && (OUTPUT_NUMBER == 4 ? !bn_soc : bn_soc)};\n"),
    ],
    # mutant 5 toggling without the inverted load, so its writes go to the wrong row
    "5x": [
        WRITER_PARAMETER,
        ("rtl/cn_queue.sv", "    cn_bank_writer u_writer (\n",
         "    cn_bank_writer #(.MUTANT(b == 5)) u_writer (\n"),
        ("rtl/cn_bank_writer.sv", WRITE_LOAD,
         WRITE_LOAD.replace("    end\n", "    end else begin\n"
                            "      write_row <= write_row ^ {MUTANT, 3'd0};\n    end\n")),
    ],
    # mutant 29 stuck at 0 instead of 1, which drops the lookup of a copy
    "29x": [
        ("rtl/cn_running_adder.sv", OWNER_STEP,
         OWNER_STEP + "        if (o == 3 && j == 2) begin\n"
         "          owner_active[o] = 1'b0;\n        end\n"),
    ],
}


def edits(name):
    if name in MUTANTS:
        return MUTANTS[name]
    if name in CONTROLS:
        return CONTROLS[name]
    raise KeyError(f"no mutant {name}")


def write_sources(root, files, name, target):
    """Copy the listed files under target and apply the mutant's edits."""
    root = pathlib.Path(root)
    target = pathlib.Path(target)
    for file in files:
        (target / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / file, target / file)
    if name == "original":
        return
    for file, text, replacement in edits(name):
        path = target / file
        source = path.read_text()
        count = source.count(text)
        if count != 1:
            raise ValueError(f"mutant {name}: {count} matches in {file} for {text!r}")
        path.write_text(source.replace(text, replacement))
