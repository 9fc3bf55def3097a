# written by eco/frozen_table.py from the ECO's record of the old cells whose pins it moved
[frozen]
start = "build/flow/results/asap7/pamlico_cmp/base_eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "ingest/stalls/*",
  "registers/eco_*",
  "eco_repair_*",
  "eco_hold_*",
  "eco_scan_enable_*",
  "bank[6].bank_update.read_data[23]$_DFFE_PP_",
  "control.unit_response_data[240]$_DFF_P_",
  "padding.line_cell[5][29]$_DFFE_PP_",
  "registers.read_data[0]$_SDFFCE_PP0P_",
  "registers.read_data[10]$_SDFFCE_PP0P_",
  "registers.read_data[11]$_SDFFCE_PP0P_",
  "registers.read_data[12]$_SDFFCE_PP0P_",
  "registers.read_data[13]$_SDFFCE_PP0P_",
  "registers.read_data[14]$_SDFFCE_PP0P_",
  "registers.read_data[15]$_SDFFCE_PP0P_",
  "registers.read_data[16]$_SDFFCE_PP0P_",
  "registers.read_data[17]$_SDFFCE_PP0P_",
  "registers.read_data[18]$_SDFFCE_PP0P_",
  "registers.read_data[19]$_SDFFCE_PP0P_",
  "registers.read_data[1]$_SDFFCE_PP0P_",
  "registers.read_data[20]$_SDFFCE_PP0P_",
  "registers.read_data[21]$_SDFFCE_PP0P_",
  "registers.read_data[22]$_SDFFCE_PP0P_",
  "registers.read_data[23]$_SDFFCE_PP0P_",
  "registers.read_data[24]$_SDFFCE_PP0P_",
  "registers.read_data[25]$_SDFFCE_PP0P_",
  "registers.read_data[26]$_SDFFCE_PP0P_",
  "registers.read_data[27]$_SDFFCE_PP0P_",
  "registers.read_data[28]$_SDFFCE_PP0P_",
  "registers.read_data[29]$_SDFFCE_PP0P_",
  "registers.read_data[2]$_SDFFCE_PP0P_",
  "registers.read_data[30]$_SDFFCE_PP0P_",
  "registers.read_data[31]$_SDFFCE_PP0P_",
  "registers.read_data[3]$_SDFFCE_PP0P_",
  "registers.read_data[4]$_SDFFCE_PP0P_",
  "registers.read_data[5]$_SDFFCE_PP0P_",
  "registers.read_data[6]$_SDFFCE_PP0P_",
  "registers.read_data[7]$_SDFFCE_PP0P_",
  "registers.read_data[8]$_SDFFCE_PP0P_",
  "registers.read_data[9]$_SDFFCE_PP0P_",
  "regression.slot[0]$_SDFFE_PP0P_",
]
reason = "the cells of the stall counter, of the read path of 0x09 and ID version 2, and their repair and hold buffers and the buffers of the new flip-flops' scan enables, added; the read data flip-flops, which take the new read path at D, and the old flip-flops whose scan input now follows a new flip-flop, reconnected"
