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

SRAM_PARAMETER = (
    "rtl/cn_sram_queue.sv",
    "module cn_sram_queue (\n",
    "module cn_sram_queue #(\n  parameter bit MUTANT = 1'b0\n) (\n",
)

WRITE_LOAD = """\
    end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin
      write_active <= soc_shift[2];
      write_row <= arrival_row;
    end
"""

READ_ROW = "        read_row[b] <= 4'((run_head + {4'd0, run_index[b]}) >> 4);\n"

CAPTURE_ENABLE = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_issued;
    end
  end
"""


def writer_row_toggle(load_inverted):
    """write_row of bank 5 inverted in bit 3 while it holds, and at the load if asked."""
    load = "write_row <= arrival_row ^ {MUTANT, 3'd0};" if load_inverted else "write_row <= arrival_row;"
    return [
        WRITER_PARAMETER,
        ("rtl/cn_queue.sv", "    cn_bank_writer u_writer (\n",
         "    cn_bank_writer #(.MUTANT(b == 5)) u_writer (\n"),
        ("rtl/cn_bank_writer.sv", WRITE_LOAD,
         WRITE_LOAD.replace("write_row <= arrival_row;", load)
         .replace("    end\n", "    end else begin\n"
                  "      write_row <= write_row ^ {MUTANT, 3'd0};\n    end\n")),
    ]


OWNER_STEP = """\
        if (owner[o][j]) begin
          owner_active[o] = in_run[j];
          owner_group[o] = group[j];
          owner_start[o] = interval_start[j];
        end
"""

EVENTS = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_event <= 1'b0;
      admit_event <= 1'b0;
      interval_event <= 1'b0;
      output_event <= 1'b0;
    end else begin
      window_event <= slot_aligned && slot_cycle == 5'd9;
      admit_event <= window_event;
      interval_event <= admit_event;
      output_event <= interval_event;
    end
  end
"""


def owner_forced(value):
    """owner_active of output 3 forced after window position 2 of the owner search."""
    return [
        ("rtl/cn_running_adder.sv", OWNER_STEP,
         OWNER_STEP + "        if (o == 3 && j == 2) begin\n"
         f"          owner_active[o] = 1'b{value};\n        end\n"),
    ]


MUTANTS = {
    # write_row of bank 5, bit 3 of the load multiplexer output inverted
    "4": writer_row_toggle(True),
    # owner_active of output 3 stuck at 1 after window position 2
    "29": owner_forced(1),
    # capture_enable of queue macro 5 without reset
    "95": [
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
    # reg_valid stuck at 1
    "102": [
        ("rtl/cn_config.sv", "      reg_valid <= busy && word == 4'd4 && op[1];\n",
         "      reg_valid <= 1'b1;\n"),
    ],
    # read strobe of queue macro 0 in every read phase
    "104": [
        ("rtl/cn_queue.sv", "        read <= slot_aligned && enable_next && !write_next;\n",
         "        read <= (m == 0 ? 1'b1 : slot_aligned && enable_next) && !write_next;\n"),
    ],
    # macro_enable of queue macro 4 stuck at 1
    "107": [
        SRAM_PARAMETER,
        ("rtl/cn_queue.sv", "    cn_sram_queue u_sram (\n",
         "    cn_sram_queue #(.MUTANT(m == 4)) u_sram (\n"),
        ("rtl/cn_sram_queue.sv", "  assign macro_enable = enable & ~test_mode;\n",
         "  assign macro_enable = MUTANT ? 1'b1 : enable & ~test_mode;\n"),
    ],
    # window_event without reset
    "110": [
        ("rtl/cn_running_adder.sv", EVENTS,
         EVENTS.replace("      window_event <= 1'b0;\n", "")
         .replace("      window_event <= slot_aligned && slot_cycle == 5'd9;\n", "")
         + "\n  always_ff @(posedge clk) begin\n"
         "    window_event <= slot_aligned && slot_cycle == 5'd9;\n"
         "  end\n"),
    ],
}
# mutant 107 once more, with test mode allowed
MUTANTS["107t"] = MUTANTS["107"]

# known to change the pins, so a proof of these must fail
CONTROLS = {
    # mutant 21 of the same draw, caught by the testbench: bit 3 of the read
    # row of bank 0 stuck at 1
    "21": [
        ("rtl/cn_queue.sv", READ_ROW,
         READ_ROW.replace(" >> 4);", " >> 4) | {b == 0, 3'd0};")),
    ],
    # the bank gate above mutant 101's row gates never opens, so the rows of
    # bank 4 keep their power-up values, which a proof that drops the bank
    # gate's enable from the row flip-flops would not see
    "101x": [
        ("rtl/cn_tag_array.sv", "      .enable      (tag_write[b]),\n",
         "      .enable      (tag_write[b] && b != 4),\n"),
    ],
    # mutant 4 toggling without the inverted load, so its writes go to the wrong row
    "4x": writer_row_toggle(False),
    # mutant 29 stuck at 0, which drops the lookup of a copy
    "29x": owner_forced(0),
    # window_event never set, as mutant 105 does to output_event
    "110x": [
        ("rtl/cn_running_adder.sv", "      window_event <= slot_aligned && slot_cycle == 5'd9;\n",
         "      window_event <= 1'b0;\n"),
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
