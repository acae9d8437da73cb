"""Writes rtl/mauke_vlc_pkg.sv from the code-length tables in vlc_tables.py."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import vlc_tables  # noqa: E402


def case_lines(table):
    lines = []
    for run in sorted(table):
        for level in sorted(table[run]):
            lines.append(f"      {{5'd{run}, 6'd{level}}}: return 5'd{table[run][level]};")
    return lines


def main():
    out = [
        "// Run-level and DC size code lengths; written by model/gen_vlc.py, do not edit.",
        "package mauke_vlc_pkg;",
        "",
        "  // B.14, intra_vlc_format 0",
        "  function automatic logic [4:0] ac_bits_b14(input logic [4:0] run, input logic [5:0] level);",
        "    case ({run, level})",
        *case_lines(vlc_tables.TABLE_B14),
        f"      default: return 5'd{vlc_tables.ESCAPE_BITS};",
        "    endcase",
        "  endfunction",
        "",
        "  // B.15, intra_vlc_format 1",
        "  function automatic logic [4:0] ac_bits_b15(input logic [4:0] run, input logic [5:0] level);",
        "    case ({run, level})",
        *case_lines(vlc_tables.TABLE_B15),
        f"      default: return 5'd{vlc_tables.ESCAPE_BITS};",
        "    endcase",
        "  endfunction",
        "",
        "  // B.12 and B.13, size code plus the size bits",
        "  function automatic logic [4:0] dc_bits(input logic chroma, input logic [3:0] size);",
        "    logic [4:0] code;",
        "    case (size)",
    ]
    for size in range(12):
        luma = vlc_tables.DC_SIZE_BITS_LUMA[size]
        chroma = vlc_tables.DC_SIZE_BITS_CHROMA[size]
        out.append(f"      4'd{size}: code = chroma ? 5'd{chroma} : 5'd{luma};")
    out += [
        "      default: code = 5'd0;",
        "    endcase",
        "    return code + 5'(size);",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    target = pathlib.Path(__file__).parent.parent / "rtl" / "mauke_vlc_pkg.sv"
    target.write_text("\n".join(out))


if __name__ == "__main__":
    main()
