# =============================================================================
# cotopaxi_unbd.sources.toml : supply feed points, generated
# =============================================================================

# Written by scripts/power_sources.py from the power grid; edit that script.

[power.sources]
VDD = [
  ["TopMetal1", 38.160, 60.480],
  ["TopMetal1", 38.160, 136.080],
  ["TopMetal1", 38.160, 211.680],
  ["TopMetal1", 38.160, 287.280],
  ["TopMetal1", 38.160, 362.880],
  ["TopMetal1", 38.160, 438.480],
  ["TopMetal1", 38.160, 514.080],
  ["TopMetal1", 38.160, 589.680],
  ["TopMetal1", 38.160, 665.280],
  ["TopMetal1", 38.160, 740.880],
  ["TopMetal1", 38.160, 816.480],
  ["TopMetal1", 38.160, 892.080],
  ["TopMetal1", 38.160, 967.680],
  ["TopMetal1", 38.160, 1043.280],
  ["TopMetal1", 38.160, 1118.880],
  ["TopMetal1", 38.160, 1194.480],
  ["TopMetal1", 38.160, 1270.080],
  ["TopMetal1", 38.160, 1345.680],
  ["TopMetal1", 38.160, 1421.280],
  ["TopMetal1", 38.160, 1496.880],
  ["TopMetal1", 38.160, 1572.480],
  ["TopMetal1", 38.160, 1648.080],
  ["TopMetal1", 113.760, 60.480],
  ["TopMetal1", 113.760, 136.080],
  ["TopMetal1", 113.760, 211.680],
  ["TopMetal1", 113.760, 287.280],
  ["TopMetal1", 113.760, 362.880],
  ["TopMetal1", 113.760, 438.480],
  ["TopMetal1", 113.760, 514.080],
  ["TopMetal1", 113.760, 589.680],
  ["TopMetal1", 113.760, 665.280],
  ["TopMetal1", 113.760, 740.880],
  ["TopMetal1", 113.760, 816.480],
  ["TopMetal1", 113.760, 892.080],
  ["TopMetal1", 113.760, 967.680],
  ["TopMetal1", 113.760, 1043.280],
  ["TopMetal1", 113.760, 1118.880],
  ["TopMetal1", 113.760, 1194.480],
  ["TopMetal1", 113.760, 1270.080],
  ["TopMetal1", 113.760, 1345.680],
  ["TopMetal1", 113.760, 1421.280],
  ["TopMetal1", 113.760, 1496.880],
  ["TopMetal1", 113.760, 1572.480],
  ["TopMetal1", 113.760, 1648.080],
  ["TopMetal1", 189.360, 60.480],
  ["TopMetal1", 189.360, 136.080],
  ["TopMetal1", 189.360, 211.680],
  ["TopMetal1", 189.360, 287.280],
  ["TopMetal1", 189.360, 362.880],
  ["TopMetal1", 189.360, 438.480],
  ["TopMetal1", 189.360, 514.080],
  ["TopMetal1", 189.360, 589.680],
  ["TopMetal1", 189.360, 665.280],
  ["TopMetal1", 189.360, 740.880],
  ["TopMetal1", 189.360, 816.480],
  ["TopMetal1", 189.360, 892.080],
  ["TopMetal1", 189.360, 967.680],
  ["TopMetal1", 189.360, 1043.280],
  ["TopMetal1", 189.360, 1118.880],
  ["TopMetal1", 189.360, 1194.480],
  ["TopMetal1", 189.360, 1270.080],
  ["TopMetal1", 189.360, 1345.680],
  ["TopMetal1", 189.360, 1421.280],
  ["TopMetal1", 189.360, 1496.880],
  ["TopMetal1", 189.360, 1572.480],
  ["TopMetal1", 189.360, 1648.080],
  ["TopMetal1", 264.960, 60.480],
  ["TopMetal1", 264.960, 136.080],
  ["TopMetal1", 264.960, 211.680],
  ["TopMetal1", 264.960, 287.280],
  ["TopMetal1", 264.960, 362.880],
  ["TopMetal1", 264.960, 438.480],
  ["TopMetal1", 264.960, 514.080],
  ["TopMetal1", 264.960, 589.680],
  ["TopMetal1", 264.960, 665.280],
  ["TopMetal1", 264.960, 740.880],
  ["TopMetal1", 264.960, 816.480],
  ["TopMetal1", 264.960, 892.080],
  ["TopMetal1", 264.960, 967.680],
  ["TopMetal1", 264.960, 1043.280],
  ["TopMetal1", 264.960, 1118.880],
  ["TopMetal1", 264.960, 1194.480],
  ["TopMetal1", 264.960, 1270.080],
  ["TopMetal1", 264.960, 1345.680],
  ["TopMetal1", 264.960, 1421.280],
  ["TopMetal1", 264.960, 1496.880],
  ["TopMetal1", 264.960, 1572.480],
  ["TopMetal1", 264.960, 1648.080],
  ["TopMetal1", 340.560, 60.480],
  ["TopMetal1", 340.560, 136.080],
  ["TopMetal1", 340.560, 211.680],
  ["TopMetal1", 340.560, 287.280],
  ["TopMetal1", 340.560, 362.880],
  ["TopMetal1", 340.560, 438.480],
  ["TopMetal1", 340.560, 514.080],
  ["TopMetal1", 340.560, 589.680],
  ["TopMetal1", 340.560, 665.280],
  ["TopMetal1", 340.560, 740.880],
  ["TopMetal1", 340.560, 816.480],
  ["TopMetal1", 340.560, 892.080],
  ["TopMetal1", 340.560, 967.680],
  ["TopMetal1", 340.560, 1043.280],
  ["TopMetal1", 340.560, 1118.880],
  ["TopMetal1", 340.560, 1194.480],
  ["TopMetal1", 340.560, 1270.080],
  ["TopMetal1", 340.560, 1345.680],
  ["TopMetal1", 340.560, 1421.280],
  ["TopMetal1", 340.560, 1496.880],
  ["TopMetal1", 340.560, 1572.480],
  ["TopMetal1", 340.560, 1648.080],
  ["TopMetal1", 416.160, 60.480],
  ["TopMetal1", 416.160, 136.080],
  ["TopMetal1", 416.160, 211.680],
  ["TopMetal1", 416.160, 287.280],
  ["TopMetal1", 416.160, 362.880],
  ["TopMetal1", 416.160, 438.480],
  ["TopMetal1", 416.160, 514.080],
  ["TopMetal1", 416.160, 589.680],
  ["TopMetal1", 416.160, 665.280],
  ["TopMetal1", 416.160, 740.880],
  ["TopMetal1", 416.160, 816.480],
  ["TopMetal1", 416.160, 892.080],
  ["TopMetal1", 416.160, 967.680],
  ["TopMetal1", 416.160, 1043.280],
  ["TopMetal1", 416.160, 1118.880],
  ["TopMetal1", 416.160, 1194.480],
  ["TopMetal1", 416.160, 1270.080],
  ["TopMetal1", 416.160, 1345.680],
  ["TopMetal1", 416.160, 1421.280],
  ["TopMetal1", 416.160, 1496.880],
  ["TopMetal1", 416.160, 1572.480],
  ["TopMetal1", 416.160, 1648.080],
  ["TopMetal1", 491.760, 60.480],
  ["TopMetal1", 491.760, 136.080],
  ["TopMetal1", 491.760, 211.680],
  ["TopMetal1", 491.760, 287.280],
  ["TopMetal1", 491.760, 362.880],
  ["TopMetal1", 491.760, 438.480],
  ["TopMetal1", 491.760, 514.080],
  ["TopMetal1", 491.760, 589.680],
  ["TopMetal1", 491.760, 665.280],
  ["TopMetal1", 491.760, 740.880],
  ["TopMetal1", 491.760, 816.480],
  ["TopMetal1", 491.760, 892.080],
  ["TopMetal1", 491.760, 967.680],
  ["TopMetal1", 491.760, 1043.280],
  ["TopMetal1", 491.760, 1118.880],
  ["TopMetal1", 491.760, 1194.480],
  ["TopMetal1", 491.760, 1270.080],
  ["TopMetal1", 491.760, 1345.680],
  ["TopMetal1", 491.760, 1421.280],
  ["TopMetal1", 491.760, 1496.880],
  ["TopMetal1", 491.760, 1572.480],
  ["TopMetal1", 491.760, 1648.080],
  ["TopMetal1", 567.360, 60.480],
  ["TopMetal1", 567.360, 136.080],
  ["TopMetal1", 567.360, 211.680],
  ["TopMetal1", 567.360, 287.280],
  ["TopMetal1", 567.360, 362.880],
  ["TopMetal1", 567.360, 438.480],
  ["TopMetal1", 567.360, 514.080],
  ["TopMetal1", 567.360, 589.680],
  ["TopMetal1", 567.360, 665.280],
  ["TopMetal1", 567.360, 740.880],
  ["TopMetal1", 567.360, 816.480],
  ["TopMetal1", 567.360, 892.080],
  ["TopMetal1", 567.360, 967.680],
  ["TopMetal1", 567.360, 1043.280],
  ["TopMetal1", 567.360, 1118.880],
  ["TopMetal1", 567.360, 1194.480],
  ["TopMetal1", 567.360, 1270.080],
  ["TopMetal1", 567.360, 1345.680],
  ["TopMetal1", 567.360, 1421.280],
  ["TopMetal1", 567.360, 1496.880],
  ["TopMetal1", 567.360, 1572.480],
  ["TopMetal1", 567.360, 1648.080],
  ["TopMetal1", 642.960, 60.480],
  ["TopMetal1", 642.960, 136.080],
  ["TopMetal1", 642.960, 211.680],
  ["TopMetal1", 642.960, 287.280],
  ["TopMetal1", 642.960, 362.880],
  ["TopMetal1", 642.960, 438.480],
  ["TopMetal1", 642.960, 514.080],
  ["TopMetal1", 642.960, 589.680],
  ["TopMetal1", 642.960, 665.280],
  ["TopMetal1", 642.960, 740.880],
  ["TopMetal1", 642.960, 816.480],
  ["TopMetal1", 642.960, 892.080],
  ["TopMetal1", 642.960, 967.680],
  ["TopMetal1", 642.960, 1043.280],
  ["TopMetal1", 642.960, 1118.880],
  ["TopMetal1", 642.960, 1194.480],
  ["TopMetal1", 642.960, 1270.080],
  ["TopMetal1", 642.960, 1345.680],
  ["TopMetal1", 642.960, 1421.280],
  ["TopMetal1", 642.960, 1496.880],
  ["TopMetal1", 642.960, 1572.480],
  ["TopMetal1", 642.960, 1648.080],
  ["TopMetal1", 718.560, 60.480],
  ["TopMetal1", 718.560, 136.080],
  ["TopMetal1", 718.560, 211.680],
  ["TopMetal1", 718.560, 287.280],
  ["TopMetal1", 718.560, 362.880],
  ["TopMetal1", 718.560, 438.480],
  ["TopMetal1", 718.560, 514.080],
  ["TopMetal1", 718.560, 589.680],
  ["TopMetal1", 718.560, 665.280],
  ["TopMetal1", 718.560, 740.880],
  ["TopMetal1", 718.560, 816.480],
  ["TopMetal1", 718.560, 892.080],
  ["TopMetal1", 718.560, 967.680],
  ["TopMetal1", 718.560, 1043.280],
  ["TopMetal1", 718.560, 1118.880],
  ["TopMetal1", 718.560, 1194.480],
  ["TopMetal1", 718.560, 1270.080],
  ["TopMetal1", 718.560, 1345.680],
  ["TopMetal1", 718.560, 1421.280],
  ["TopMetal1", 718.560, 1496.880],
  ["TopMetal1", 718.560, 1572.480],
  ["TopMetal1", 718.560, 1648.080],
  ["TopMetal1", 794.160, 60.480],
  ["TopMetal1", 794.160, 136.080],
  ["TopMetal1", 794.160, 211.680],
  ["TopMetal1", 794.160, 287.280],
  ["TopMetal1", 794.160, 362.880],
  ["TopMetal1", 794.160, 438.480],
  ["TopMetal1", 794.160, 514.080],
  ["TopMetal1", 794.160, 589.680],
  ["TopMetal1", 794.160, 665.280],
  ["TopMetal1", 794.160, 740.880],
  ["TopMetal1", 794.160, 816.480],
  ["TopMetal1", 794.160, 892.080],
  ["TopMetal1", 794.160, 967.680],
  ["TopMetal1", 794.160, 1043.280],
  ["TopMetal1", 794.160, 1118.880],
  ["TopMetal1", 794.160, 1194.480],
  ["TopMetal1", 794.160, 1270.080],
  ["TopMetal1", 794.160, 1345.680],
  ["TopMetal1", 794.160, 1421.280],
  ["TopMetal1", 794.160, 1496.880],
  ["TopMetal1", 794.160, 1572.480],
  ["TopMetal1", 794.160, 1648.080],
  ["TopMetal1", 869.760, 60.480],
  ["TopMetal1", 869.760, 136.080],
  ["TopMetal1", 869.760, 211.680],
  ["TopMetal1", 869.760, 287.280],
  ["TopMetal1", 869.760, 362.880],
  ["TopMetal1", 869.760, 438.480],
  ["TopMetal1", 869.760, 514.080],
  ["TopMetal1", 869.760, 589.680],
  ["TopMetal1", 869.760, 665.280],
  ["TopMetal1", 869.760, 740.880],
  ["TopMetal1", 869.760, 816.480],
  ["TopMetal1", 869.760, 892.080],
  ["TopMetal1", 869.760, 967.680],
  ["TopMetal1", 869.760, 1043.280],
  ["TopMetal1", 869.760, 1118.880],
  ["TopMetal1", 869.760, 1194.480],
  ["TopMetal1", 869.760, 1270.080],
  ["TopMetal1", 869.760, 1345.680],
  ["TopMetal1", 869.760, 1421.280],
  ["TopMetal1", 869.760, 1496.880],
  ["TopMetal1", 869.760, 1572.480],
  ["TopMetal1", 869.760, 1648.080],
  ["TopMetal1", 945.360, 60.480],
  ["TopMetal1", 945.360, 136.080],
  ["TopMetal1", 945.360, 211.680],
  ["TopMetal1", 945.360, 287.280],
  ["TopMetal1", 945.360, 362.880],
  ["TopMetal1", 945.360, 438.480],
  ["TopMetal1", 945.360, 514.080],
  ["TopMetal1", 945.360, 589.680],
  ["TopMetal1", 945.360, 665.280],
  ["TopMetal1", 945.360, 740.880],
  ["TopMetal1", 945.360, 816.480],
  ["TopMetal1", 945.360, 892.080],
  ["TopMetal1", 945.360, 967.680],
  ["TopMetal1", 945.360, 1043.280],
  ["TopMetal1", 945.360, 1118.880],
  ["TopMetal1", 945.360, 1194.480],
  ["TopMetal1", 945.360, 1270.080],
  ["TopMetal1", 945.360, 1345.680],
  ["TopMetal1", 945.360, 1421.280],
  ["TopMetal1", 945.360, 1496.880],
  ["TopMetal1", 945.360, 1572.480],
  ["TopMetal1", 945.360, 1648.080],
  ["TopMetal1", 1020.960, 60.480],
  ["TopMetal1", 1020.960, 136.080],
  ["TopMetal1", 1020.960, 211.680],
  ["TopMetal1", 1020.960, 287.280],
  ["TopMetal1", 1020.960, 362.880],
  ["TopMetal1", 1020.960, 438.480],
  ["TopMetal1", 1020.960, 514.080],
  ["TopMetal1", 1020.960, 589.680],
  ["TopMetal1", 1020.960, 665.280],
  ["TopMetal1", 1020.960, 740.880],
  ["TopMetal1", 1020.960, 816.480],
  ["TopMetal1", 1020.960, 892.080],
  ["TopMetal1", 1020.960, 967.680],
  ["TopMetal1", 1020.960, 1043.280],
  ["TopMetal1", 1020.960, 1118.880],
  ["TopMetal1", 1020.960, 1194.480],
  ["TopMetal1", 1020.960, 1270.080],
  ["TopMetal1", 1020.960, 1345.680],
  ["TopMetal1", 1020.960, 1421.280],
  ["TopMetal1", 1020.960, 1496.880],
  ["TopMetal1", 1020.960, 1572.480],
  ["TopMetal1", 1020.960, 1648.080],
  ["TopMetal1", 1096.560, 60.480],
  ["TopMetal1", 1096.560, 136.080],
  ["TopMetal1", 1096.560, 211.680],
  ["TopMetal1", 1096.560, 287.280],
  ["TopMetal1", 1096.560, 362.880],
  ["TopMetal1", 1096.560, 438.480],
  ["TopMetal1", 1096.560, 514.080],
  ["TopMetal1", 1096.560, 589.680],
  ["TopMetal1", 1096.560, 665.280],
  ["TopMetal1", 1096.560, 740.880],
  ["TopMetal1", 1096.560, 816.480],
  ["TopMetal1", 1096.560, 892.080],
  ["TopMetal1", 1096.560, 967.680],
  ["TopMetal1", 1096.560, 1043.280],
  ["TopMetal1", 1096.560, 1118.880],
  ["TopMetal1", 1096.560, 1194.480],
  ["TopMetal1", 1096.560, 1270.080],
  ["TopMetal1", 1096.560, 1345.680],
  ["TopMetal1", 1096.560, 1421.280],
  ["TopMetal1", 1096.560, 1496.880],
  ["TopMetal1", 1096.560, 1572.480],
  ["TopMetal1", 1096.560, 1648.080],
  ["TopMetal1", 1172.160, 60.480],
  ["TopMetal1", 1172.160, 136.080],
  ["TopMetal1", 1172.160, 211.680],
  ["TopMetal1", 1172.160, 287.280],
  ["TopMetal1", 1172.160, 362.880],
  ["TopMetal1", 1172.160, 438.480],
  ["TopMetal1", 1172.160, 514.080],
  ["TopMetal1", 1172.160, 589.680],
  ["TopMetal1", 1172.160, 665.280],
  ["TopMetal1", 1172.160, 740.880],
  ["TopMetal1", 1172.160, 816.480],
  ["TopMetal1", 1172.160, 892.080],
  ["TopMetal1", 1172.160, 967.680],
  ["TopMetal1", 1172.160, 1043.280],
  ["TopMetal1", 1172.160, 1118.880],
  ["TopMetal1", 1172.160, 1194.480],
  ["TopMetal1", 1172.160, 1270.080],
  ["TopMetal1", 1172.160, 1345.680],
  ["TopMetal1", 1172.160, 1421.280],
  ["TopMetal1", 1172.160, 1496.880],
  ["TopMetal1", 1172.160, 1572.480],
  ["TopMetal1", 1172.160, 1648.080],
  ["TopMetal1", 1247.760, 60.480],
  ["TopMetal1", 1247.760, 136.080],
  ["TopMetal1", 1247.760, 211.680],
  ["TopMetal1", 1247.760, 287.280],
  ["TopMetal1", 1247.760, 362.880],
  ["TopMetal1", 1247.760, 438.480],
  ["TopMetal1", 1247.760, 514.080],
  ["TopMetal1", 1247.760, 589.680],
  ["TopMetal1", 1247.760, 665.280],
  ["TopMetal1", 1247.760, 740.880],
  ["TopMetal1", 1247.760, 816.480],
  ["TopMetal1", 1247.760, 892.080],
  ["TopMetal1", 1247.760, 967.680],
  ["TopMetal1", 1247.760, 1043.280],
  ["TopMetal1", 1247.760, 1118.880],
  ["TopMetal1", 1247.760, 1194.480],
  ["TopMetal1", 1247.760, 1270.080],
  ["TopMetal1", 1247.760, 1345.680],
  ["TopMetal1", 1247.760, 1421.280],
  ["TopMetal1", 1247.760, 1496.880],
  ["TopMetal1", 1247.760, 1572.480],
  ["TopMetal1", 1247.760, 1648.080],
  ["TopMetal1", 1323.360, 60.480],
  ["TopMetal1", 1323.360, 136.080],
  ["TopMetal1", 1323.360, 211.680],
  ["TopMetal1", 1323.360, 287.280],
  ["TopMetal1", 1323.360, 362.880],
  ["TopMetal1", 1323.360, 438.480],
  ["TopMetal1", 1323.360, 514.080],
  ["TopMetal1", 1323.360, 589.680],
  ["TopMetal1", 1323.360, 665.280],
  ["TopMetal1", 1323.360, 740.880],
  ["TopMetal1", 1323.360, 816.480],
  ["TopMetal1", 1323.360, 892.080],
  ["TopMetal1", 1323.360, 967.680],
  ["TopMetal1", 1323.360, 1043.280],
  ["TopMetal1", 1323.360, 1118.880],
  ["TopMetal1", 1323.360, 1194.480],
  ["TopMetal1", 1323.360, 1270.080],
  ["TopMetal1", 1323.360, 1345.680],
  ["TopMetal1", 1323.360, 1421.280],
  ["TopMetal1", 1323.360, 1496.880],
  ["TopMetal1", 1323.360, 1572.480],
  ["TopMetal1", 1323.360, 1648.080],
  ["TopMetal1", 1398.960, 60.480],
  ["TopMetal1", 1398.960, 136.080],
  ["TopMetal1", 1398.960, 211.680],
  ["TopMetal1", 1398.960, 287.280],
  ["TopMetal1", 1398.960, 362.880],
  ["TopMetal1", 1398.960, 438.480],
  ["TopMetal1", 1398.960, 514.080],
  ["TopMetal1", 1398.960, 589.680],
  ["TopMetal1", 1398.960, 665.280],
  ["TopMetal1", 1398.960, 740.880],
  ["TopMetal1", 1398.960, 816.480],
  ["TopMetal1", 1398.960, 892.080],
  ["TopMetal1", 1398.960, 967.680],
  ["TopMetal1", 1398.960, 1043.280],
  ["TopMetal1", 1398.960, 1118.880],
  ["TopMetal1", 1398.960, 1194.480],
  ["TopMetal1", 1398.960, 1270.080],
  ["TopMetal1", 1398.960, 1345.680],
  ["TopMetal1", 1398.960, 1421.280],
  ["TopMetal1", 1398.960, 1496.880],
  ["TopMetal1", 1398.960, 1572.480],
  ["TopMetal1", 1398.960, 1648.080],
  ["TopMetal1", 1474.560, 60.480],
  ["TopMetal1", 1474.560, 136.080],
  ["TopMetal1", 1474.560, 211.680],
  ["TopMetal1", 1474.560, 287.280],
  ["TopMetal1", 1474.560, 362.880],
  ["TopMetal1", 1474.560, 438.480],
  ["TopMetal1", 1474.560, 514.080],
  ["TopMetal1", 1474.560, 589.680],
  ["TopMetal1", 1474.560, 665.280],
  ["TopMetal1", 1474.560, 740.880],
  ["TopMetal1", 1474.560, 816.480],
  ["TopMetal1", 1474.560, 892.080],
  ["TopMetal1", 1474.560, 967.680],
  ["TopMetal1", 1474.560, 1043.280],
  ["TopMetal1", 1474.560, 1118.880],
  ["TopMetal1", 1474.560, 1194.480],
  ["TopMetal1", 1474.560, 1270.080],
  ["TopMetal1", 1474.560, 1345.680],
  ["TopMetal1", 1474.560, 1421.280],
  ["TopMetal1", 1474.560, 1496.880],
  ["TopMetal1", 1474.560, 1572.480],
  ["TopMetal1", 1474.560, 1648.080],
  ["TopMetal1", 1550.160, 60.480],
  ["TopMetal1", 1550.160, 136.080],
  ["TopMetal1", 1550.160, 211.680],
  ["TopMetal1", 1550.160, 287.280],
  ["TopMetal1", 1550.160, 362.880],
  ["TopMetal1", 1550.160, 438.480],
  ["TopMetal1", 1550.160, 514.080],
  ["TopMetal1", 1550.160, 589.680],
  ["TopMetal1", 1550.160, 665.280],
  ["TopMetal1", 1550.160, 740.880],
  ["TopMetal1", 1550.160, 816.480],
  ["TopMetal1", 1550.160, 892.080],
  ["TopMetal1", 1550.160, 967.680],
  ["TopMetal1", 1550.160, 1043.280],
  ["TopMetal1", 1550.160, 1118.880],
  ["TopMetal1", 1550.160, 1194.480],
  ["TopMetal1", 1550.160, 1270.080],
  ["TopMetal1", 1550.160, 1345.680],
  ["TopMetal1", 1550.160, 1421.280],
  ["TopMetal1", 1550.160, 1496.880],
  ["TopMetal1", 1550.160, 1572.480],
  ["TopMetal1", 1550.160, 1648.080],
  ["TopMetal1", 1625.760, 60.480],
  ["TopMetal1", 1625.760, 136.080],
  ["TopMetal1", 1625.760, 211.680],
  ["TopMetal1", 1625.760, 287.280],
  ["TopMetal1", 1625.760, 362.880],
  ["TopMetal1", 1625.760, 438.480],
  ["TopMetal1", 1625.760, 514.080],
  ["TopMetal1", 1625.760, 589.680],
  ["TopMetal1", 1625.760, 665.280],
  ["TopMetal1", 1625.760, 740.880],
  ["TopMetal1", 1625.760, 816.480],
  ["TopMetal1", 1625.760, 892.080],
  ["TopMetal1", 1625.760, 967.680],
  ["TopMetal1", 1625.760, 1043.280],
  ["TopMetal1", 1625.760, 1118.880],
  ["TopMetal1", 1625.760, 1194.480],
  ["TopMetal1", 1625.760, 1270.080],
  ["TopMetal1", 1625.760, 1345.680],
  ["TopMetal1", 1625.760, 1421.280],
  ["TopMetal1", 1625.760, 1496.880],
  ["TopMetal1", 1625.760, 1572.480],
  ["TopMetal1", 1625.760, 1648.080],
  ["TopMetal1", 1701.360, 60.480],
  ["TopMetal1", 1701.360, 136.080],
  ["TopMetal1", 1701.360, 211.680],
  ["TopMetal1", 1701.360, 287.280],
  ["TopMetal1", 1701.360, 362.880],
  ["TopMetal1", 1701.360, 438.480],
  ["TopMetal1", 1701.360, 514.080],
  ["TopMetal1", 1701.360, 589.680],
  ["TopMetal1", 1701.360, 665.280],
  ["TopMetal1", 1701.360, 740.880],
  ["TopMetal1", 1701.360, 816.480],
  ["TopMetal1", 1701.360, 892.080],
  ["TopMetal1", 1701.360, 967.680],
  ["TopMetal1", 1701.360, 1043.280],
  ["TopMetal1", 1701.360, 1118.880],
  ["TopMetal1", 1701.360, 1194.480],
  ["TopMetal1", 1701.360, 1270.080],
  ["TopMetal1", 1701.360, 1345.680],
  ["TopMetal1", 1701.360, 1421.280],
  ["TopMetal1", 1701.360, 1496.880],
  ["TopMetal1", 1701.360, 1572.480],
  ["TopMetal1", 1701.360, 1648.080],
  ["TopMetal1", 1776.960, 60.480],
  ["TopMetal1", 1776.960, 136.080],
  ["TopMetal1", 1776.960, 211.680],
  ["TopMetal1", 1776.960, 287.280],
  ["TopMetal1", 1776.960, 362.880],
  ["TopMetal1", 1776.960, 438.480],
  ["TopMetal1", 1776.960, 514.080],
  ["TopMetal1", 1776.960, 589.680],
  ["TopMetal1", 1776.960, 665.280],
  ["TopMetal1", 1776.960, 740.880],
  ["TopMetal1", 1776.960, 816.480],
  ["TopMetal1", 1776.960, 892.080],
  ["TopMetal1", 1776.960, 967.680],
  ["TopMetal1", 1776.960, 1043.280],
  ["TopMetal1", 1776.960, 1118.880],
  ["TopMetal1", 1776.960, 1194.480],
  ["TopMetal1", 1776.960, 1270.080],
  ["TopMetal1", 1776.960, 1345.680],
  ["TopMetal1", 1776.960, 1421.280],
  ["TopMetal1", 1776.960, 1496.880],
  ["TopMetal1", 1776.960, 1572.480],
  ["TopMetal1", 1776.960, 1648.080],
  ["TopMetal1", 1852.560, 60.480],
  ["TopMetal1", 1852.560, 136.080],
  ["TopMetal1", 1852.560, 211.680],
  ["TopMetal1", 1852.560, 287.280],
  ["TopMetal1", 1852.560, 362.880],
  ["TopMetal1", 1852.560, 438.480],
  ["TopMetal1", 1852.560, 514.080],
  ["TopMetal1", 1852.560, 589.680],
  ["TopMetal1", 1852.560, 665.280],
  ["TopMetal1", 1852.560, 740.880],
  ["TopMetal1", 1852.560, 816.480],
  ["TopMetal1", 1852.560, 892.080],
  ["TopMetal1", 1852.560, 967.680],
  ["TopMetal1", 1852.560, 1043.280],
  ["TopMetal1", 1852.560, 1118.880],
  ["TopMetal1", 1852.560, 1194.480],
  ["TopMetal1", 1852.560, 1270.080],
  ["TopMetal1", 1852.560, 1345.680],
  ["TopMetal1", 1852.560, 1421.280],
  ["TopMetal1", 1852.560, 1496.880],
  ["TopMetal1", 1852.560, 1572.480],
  ["TopMetal1", 1852.560, 1648.080],
  ["TopMetal1", 1928.160, 60.480],
  ["TopMetal1", 1928.160, 136.080],
  ["TopMetal1", 1928.160, 211.680],
  ["TopMetal1", 1928.160, 287.280],
  ["TopMetal1", 1928.160, 362.880],
  ["TopMetal1", 1928.160, 438.480],
  ["TopMetal1", 1928.160, 514.080],
  ["TopMetal1", 1928.160, 589.680],
  ["TopMetal1", 1928.160, 665.280],
  ["TopMetal1", 1928.160, 740.880],
  ["TopMetal1", 1928.160, 816.480],
  ["TopMetal1", 1928.160, 892.080],
  ["TopMetal1", 1928.160, 967.680],
  ["TopMetal1", 1928.160, 1043.280],
  ["TopMetal1", 1928.160, 1118.880],
  ["TopMetal1", 1928.160, 1194.480],
  ["TopMetal1", 1928.160, 1270.080],
  ["TopMetal1", 1928.160, 1345.680],
  ["TopMetal1", 1928.160, 1421.280],
  ["TopMetal1", 1928.160, 1496.880],
  ["TopMetal1", 1928.160, 1572.480],
  ["TopMetal1", 1928.160, 1648.080],
  ["TopMetal1", 2003.760, 60.480],
  ["TopMetal1", 2003.760, 136.080],
  ["TopMetal1", 2003.760, 211.680],
  ["TopMetal1", 2003.760, 287.280],
  ["TopMetal1", 2003.760, 362.880],
  ["TopMetal1", 2003.760, 438.480],
  ["TopMetal1", 2003.760, 514.080],
  ["TopMetal1", 2003.760, 589.680],
  ["TopMetal1", 2003.760, 665.280],
  ["TopMetal1", 2003.760, 740.880],
  ["TopMetal1", 2003.760, 816.480],
  ["TopMetal1", 2003.760, 892.080],
  ["TopMetal1", 2003.760, 967.680],
  ["TopMetal1", 2003.760, 1043.280],
  ["TopMetal1", 2003.760, 1118.880],
  ["TopMetal1", 2003.760, 1194.480],
  ["TopMetal1", 2003.760, 1270.080],
  ["TopMetal1", 2003.760, 1345.680],
  ["TopMetal1", 2003.760, 1421.280],
  ["TopMetal1", 2003.760, 1496.880],
  ["TopMetal1", 2003.760, 1572.480],
  ["TopMetal1", 2003.760, 1648.080],
  ["TopMetal1", 2079.360, 60.480],
  ["TopMetal1", 2079.360, 136.080],
  ["TopMetal1", 2079.360, 211.680],
  ["TopMetal1", 2079.360, 287.280],
  ["TopMetal1", 2079.360, 362.880],
  ["TopMetal1", 2079.360, 438.480],
  ["TopMetal1", 2079.360, 514.080],
  ["TopMetal1", 2079.360, 589.680],
  ["TopMetal1", 2079.360, 665.280],
  ["TopMetal1", 2079.360, 740.880],
  ["TopMetal1", 2079.360, 816.480],
  ["TopMetal1", 2079.360, 892.080],
  ["TopMetal1", 2079.360, 967.680],
  ["TopMetal1", 2079.360, 1043.280],
  ["TopMetal1", 2079.360, 1118.880],
  ["TopMetal1", 2079.360, 1194.480],
  ["TopMetal1", 2154.960, 60.480],
  ["TopMetal1", 2154.960, 136.080],
  ["TopMetal1", 2154.960, 211.680],
  ["TopMetal1", 2154.960, 287.280],
  ["TopMetal1", 2154.960, 362.880],
  ["TopMetal1", 2154.960, 438.480],
  ["TopMetal1", 2154.960, 514.080],
  ["TopMetal1", 2154.960, 589.680],
  ["TopMetal1", 2154.960, 665.280],
  ["TopMetal1", 2154.960, 740.880],
  ["TopMetal1", 2154.960, 816.480],
  ["TopMetal1", 2154.960, 892.080],
  ["TopMetal1", 2154.960, 967.680],
  ["TopMetal1", 2154.960, 1043.280],
  ["TopMetal1", 2154.960, 1118.880],
  ["TopMetal1", 2154.960, 1194.480],
  ["TopMetal1", 2230.560, 60.480],
  ["TopMetal1", 2230.560, 136.080],
  ["TopMetal1", 2230.560, 211.680],
  ["TopMetal1", 2230.560, 287.280],
  ["TopMetal1", 2230.560, 362.880],
  ["TopMetal1", 2230.560, 438.480],
  ["TopMetal1", 2230.560, 514.080],
  ["TopMetal1", 2230.560, 589.680],
  ["TopMetal1", 2230.560, 665.280],
  ["TopMetal1", 2230.560, 740.880],
  ["TopMetal1", 2230.560, 816.480],
  ["TopMetal1", 2230.560, 892.080],
  ["TopMetal1", 2230.560, 967.680],
  ["TopMetal1", 2230.560, 1043.280],
  ["TopMetal1", 2230.560, 1118.880],
  ["TopMetal1", 2230.560, 1194.480],
  ["TopMetal1", 2306.160, 60.480],
  ["TopMetal1", 2306.160, 136.080],
  ["TopMetal1", 2306.160, 211.680],
  ["TopMetal1", 2306.160, 287.280],
  ["TopMetal1", 2306.160, 362.880],
  ["TopMetal1", 2306.160, 438.480],
  ["TopMetal1", 2306.160, 514.080],
  ["TopMetal1", 2306.160, 589.680],
  ["TopMetal1", 2306.160, 665.280],
  ["TopMetal1", 2306.160, 740.880],
  ["TopMetal1", 2306.160, 816.480],
  ["TopMetal1", 2306.160, 892.080],
  ["TopMetal1", 2306.160, 967.680],
  ["TopMetal1", 2306.160, 1043.280],
  ["TopMetal1", 2306.160, 1118.880],
  ["TopMetal1", 2306.160, 1194.480],
  ["TopMetal1", 2381.760, 60.480],
  ["TopMetal1", 2381.760, 136.080],
  ["TopMetal1", 2381.760, 211.680],
  ["TopMetal1", 2381.760, 287.280],
  ["TopMetal1", 2381.760, 362.880],
  ["TopMetal1", 2381.760, 438.480],
  ["TopMetal1", 2381.760, 514.080],
  ["TopMetal1", 2381.760, 589.680],
  ["TopMetal1", 2381.760, 665.280],
  ["TopMetal1", 2381.760, 740.880],
  ["TopMetal1", 2381.760, 816.480],
  ["TopMetal1", 2381.760, 892.080],
  ["TopMetal1", 2381.760, 967.680],
  ["TopMetal1", 2381.760, 1043.280],
  ["TopMetal1", 2381.760, 1118.880],
  ["TopMetal1", 2381.760, 1194.480],
  ["TopMetal1", 2457.360, 60.480],
  ["TopMetal1", 2457.360, 136.080],
  ["TopMetal1", 2457.360, 211.680],
  ["TopMetal1", 2457.360, 287.280],
  ["TopMetal1", 2457.360, 362.880],
  ["TopMetal1", 2457.360, 438.480],
  ["TopMetal1", 2457.360, 514.080],
  ["TopMetal1", 2457.360, 589.680],
  ["TopMetal1", 2457.360, 665.280],
  ["TopMetal1", 2457.360, 740.880],
  ["TopMetal1", 2457.360, 816.480],
  ["TopMetal1", 2457.360, 892.080],
  ["TopMetal1", 2457.360, 967.680],
  ["TopMetal1", 2457.360, 1043.280],
  ["TopMetal1", 2457.360, 1118.880],
  ["TopMetal1", 2457.360, 1194.480],
]
VSS = [
  ["TopMetal1", 33.760, 64.880],
  ["TopMetal1", 33.760, 140.480],
  ["TopMetal1", 33.760, 216.080],
  ["TopMetal1", 33.760, 291.680],
  ["TopMetal1", 33.760, 367.280],
  ["TopMetal1", 33.760, 442.880],
  ["TopMetal1", 33.760, 518.480],
  ["TopMetal1", 33.760, 594.080],
  ["TopMetal1", 33.760, 669.680],
  ["TopMetal1", 33.760, 745.280],
  ["TopMetal1", 33.760, 820.880],
  ["TopMetal1", 33.760, 896.480],
  ["TopMetal1", 33.760, 972.080],
  ["TopMetal1", 33.760, 1047.680],
  ["TopMetal1", 33.760, 1123.280],
  ["TopMetal1", 33.760, 1198.880],
  ["TopMetal1", 33.760, 1274.480],
  ["TopMetal1", 33.760, 1350.080],
  ["TopMetal1", 33.760, 1425.680],
  ["TopMetal1", 33.760, 1501.280],
  ["TopMetal1", 33.760, 1576.880],
  ["TopMetal1", 33.760, 1652.480],
  ["TopMetal1", 109.360, 64.880],
  ["TopMetal1", 109.360, 140.480],
  ["TopMetal1", 109.360, 216.080],
  ["TopMetal1", 109.360, 291.680],
  ["TopMetal1", 109.360, 367.280],
  ["TopMetal1", 109.360, 442.880],
  ["TopMetal1", 109.360, 518.480],
  ["TopMetal1", 109.360, 594.080],
  ["TopMetal1", 109.360, 669.680],
  ["TopMetal1", 109.360, 745.280],
  ["TopMetal1", 109.360, 820.880],
  ["TopMetal1", 109.360, 896.480],
  ["TopMetal1", 109.360, 972.080],
  ["TopMetal1", 109.360, 1047.680],
  ["TopMetal1", 109.360, 1123.280],
  ["TopMetal1", 109.360, 1198.880],
  ["TopMetal1", 109.360, 1274.480],
  ["TopMetal1", 109.360, 1350.080],
  ["TopMetal1", 109.360, 1425.680],
  ["TopMetal1", 109.360, 1501.280],
  ["TopMetal1", 109.360, 1576.880],
  ["TopMetal1", 109.360, 1652.480],
  ["TopMetal1", 184.960, 64.880],
  ["TopMetal1", 184.960, 140.480],
  ["TopMetal1", 184.960, 216.080],
  ["TopMetal1", 184.960, 291.680],
  ["TopMetal1", 184.960, 367.280],
  ["TopMetal1", 184.960, 442.880],
  ["TopMetal1", 184.960, 518.480],
  ["TopMetal1", 184.960, 594.080],
  ["TopMetal1", 184.960, 669.680],
  ["TopMetal1", 184.960, 745.280],
  ["TopMetal1", 184.960, 820.880],
  ["TopMetal1", 184.960, 896.480],
  ["TopMetal1", 184.960, 972.080],
  ["TopMetal1", 184.960, 1047.680],
  ["TopMetal1", 184.960, 1123.280],
  ["TopMetal1", 184.960, 1198.880],
  ["TopMetal1", 184.960, 1274.480],
  ["TopMetal1", 184.960, 1350.080],
  ["TopMetal1", 184.960, 1425.680],
  ["TopMetal1", 184.960, 1501.280],
  ["TopMetal1", 184.960, 1576.880],
  ["TopMetal1", 184.960, 1652.480],
  ["TopMetal1", 260.560, 64.880],
  ["TopMetal1", 260.560, 140.480],
  ["TopMetal1", 260.560, 216.080],
  ["TopMetal1", 260.560, 291.680],
  ["TopMetal1", 260.560, 367.280],
  ["TopMetal1", 260.560, 442.880],
  ["TopMetal1", 260.560, 518.480],
  ["TopMetal1", 260.560, 594.080],
  ["TopMetal1", 260.560, 669.680],
  ["TopMetal1", 260.560, 745.280],
  ["TopMetal1", 260.560, 820.880],
  ["TopMetal1", 260.560, 896.480],
  ["TopMetal1", 260.560, 972.080],
  ["TopMetal1", 260.560, 1047.680],
  ["TopMetal1", 260.560, 1123.280],
  ["TopMetal1", 260.560, 1198.880],
  ["TopMetal1", 260.560, 1274.480],
  ["TopMetal1", 260.560, 1350.080],
  ["TopMetal1", 260.560, 1425.680],
  ["TopMetal1", 260.560, 1501.280],
  ["TopMetal1", 260.560, 1576.880],
  ["TopMetal1", 260.560, 1652.480],
  ["TopMetal1", 336.160, 64.880],
  ["TopMetal1", 336.160, 140.480],
  ["TopMetal1", 336.160, 216.080],
  ["TopMetal1", 336.160, 291.680],
  ["TopMetal1", 336.160, 367.280],
  ["TopMetal1", 336.160, 442.880],
  ["TopMetal1", 336.160, 518.480],
  ["TopMetal1", 336.160, 594.080],
  ["TopMetal1", 336.160, 669.680],
  ["TopMetal1", 336.160, 745.280],
  ["TopMetal1", 336.160, 820.880],
  ["TopMetal1", 336.160, 896.480],
  ["TopMetal1", 336.160, 972.080],
  ["TopMetal1", 336.160, 1047.680],
  ["TopMetal1", 336.160, 1123.280],
  ["TopMetal1", 336.160, 1198.880],
  ["TopMetal1", 336.160, 1274.480],
  ["TopMetal1", 336.160, 1350.080],
  ["TopMetal1", 336.160, 1425.680],
  ["TopMetal1", 336.160, 1501.280],
  ["TopMetal1", 336.160, 1576.880],
  ["TopMetal1", 336.160, 1652.480],
  ["TopMetal1", 411.760, 64.880],
  ["TopMetal1", 411.760, 140.480],
  ["TopMetal1", 411.760, 216.080],
  ["TopMetal1", 411.760, 291.680],
  ["TopMetal1", 411.760, 367.280],
  ["TopMetal1", 411.760, 442.880],
  ["TopMetal1", 411.760, 518.480],
  ["TopMetal1", 411.760, 594.080],
  ["TopMetal1", 411.760, 669.680],
  ["TopMetal1", 411.760, 745.280],
  ["TopMetal1", 411.760, 820.880],
  ["TopMetal1", 411.760, 896.480],
  ["TopMetal1", 411.760, 972.080],
  ["TopMetal1", 411.760, 1047.680],
  ["TopMetal1", 411.760, 1123.280],
  ["TopMetal1", 411.760, 1198.880],
  ["TopMetal1", 411.760, 1274.480],
  ["TopMetal1", 411.760, 1350.080],
  ["TopMetal1", 411.760, 1425.680],
  ["TopMetal1", 411.760, 1501.280],
  ["TopMetal1", 411.760, 1576.880],
  ["TopMetal1", 411.760, 1652.480],
  ["TopMetal1", 487.360, 64.880],
  ["TopMetal1", 487.360, 140.480],
  ["TopMetal1", 487.360, 216.080],
  ["TopMetal1", 487.360, 291.680],
  ["TopMetal1", 487.360, 367.280],
  ["TopMetal1", 487.360, 442.880],
  ["TopMetal1", 487.360, 518.480],
  ["TopMetal1", 487.360, 594.080],
  ["TopMetal1", 487.360, 669.680],
  ["TopMetal1", 487.360, 745.280],
  ["TopMetal1", 487.360, 820.880],
  ["TopMetal1", 487.360, 896.480],
  ["TopMetal1", 487.360, 972.080],
  ["TopMetal1", 487.360, 1047.680],
  ["TopMetal1", 487.360, 1123.280],
  ["TopMetal1", 487.360, 1198.880],
  ["TopMetal1", 487.360, 1274.480],
  ["TopMetal1", 487.360, 1350.080],
  ["TopMetal1", 487.360, 1425.680],
  ["TopMetal1", 487.360, 1501.280],
  ["TopMetal1", 487.360, 1576.880],
  ["TopMetal1", 487.360, 1652.480],
  ["TopMetal1", 562.960, 64.880],
  ["TopMetal1", 562.960, 140.480],
  ["TopMetal1", 562.960, 216.080],
  ["TopMetal1", 562.960, 291.680],
  ["TopMetal1", 562.960, 367.280],
  ["TopMetal1", 562.960, 442.880],
  ["TopMetal1", 562.960, 518.480],
  ["TopMetal1", 562.960, 594.080],
  ["TopMetal1", 562.960, 669.680],
  ["TopMetal1", 562.960, 745.280],
  ["TopMetal1", 562.960, 820.880],
  ["TopMetal1", 562.960, 896.480],
  ["TopMetal1", 562.960, 972.080],
  ["TopMetal1", 562.960, 1047.680],
  ["TopMetal1", 562.960, 1123.280],
  ["TopMetal1", 562.960, 1198.880],
  ["TopMetal1", 562.960, 1274.480],
  ["TopMetal1", 562.960, 1350.080],
  ["TopMetal1", 562.960, 1425.680],
  ["TopMetal1", 562.960, 1501.280],
  ["TopMetal1", 562.960, 1576.880],
  ["TopMetal1", 562.960, 1652.480],
  ["TopMetal1", 638.560, 64.880],
  ["TopMetal1", 638.560, 140.480],
  ["TopMetal1", 638.560, 216.080],
  ["TopMetal1", 638.560, 291.680],
  ["TopMetal1", 638.560, 367.280],
  ["TopMetal1", 638.560, 442.880],
  ["TopMetal1", 638.560, 518.480],
  ["TopMetal1", 638.560, 594.080],
  ["TopMetal1", 638.560, 669.680],
  ["TopMetal1", 638.560, 745.280],
  ["TopMetal1", 638.560, 820.880],
  ["TopMetal1", 638.560, 896.480],
  ["TopMetal1", 638.560, 972.080],
  ["TopMetal1", 638.560, 1047.680],
  ["TopMetal1", 638.560, 1123.280],
  ["TopMetal1", 638.560, 1198.880],
  ["TopMetal1", 638.560, 1274.480],
  ["TopMetal1", 638.560, 1350.080],
  ["TopMetal1", 638.560, 1425.680],
  ["TopMetal1", 638.560, 1501.280],
  ["TopMetal1", 638.560, 1576.880],
  ["TopMetal1", 638.560, 1652.480],
  ["TopMetal1", 714.160, 64.880],
  ["TopMetal1", 714.160, 140.480],
  ["TopMetal1", 714.160, 216.080],
  ["TopMetal1", 714.160, 291.680],
  ["TopMetal1", 714.160, 367.280],
  ["TopMetal1", 714.160, 442.880],
  ["TopMetal1", 714.160, 518.480],
  ["TopMetal1", 714.160, 594.080],
  ["TopMetal1", 714.160, 669.680],
  ["TopMetal1", 714.160, 745.280],
  ["TopMetal1", 714.160, 820.880],
  ["TopMetal1", 714.160, 896.480],
  ["TopMetal1", 714.160, 972.080],
  ["TopMetal1", 714.160, 1047.680],
  ["TopMetal1", 714.160, 1123.280],
  ["TopMetal1", 714.160, 1198.880],
  ["TopMetal1", 714.160, 1274.480],
  ["TopMetal1", 714.160, 1350.080],
  ["TopMetal1", 714.160, 1425.680],
  ["TopMetal1", 714.160, 1501.280],
  ["TopMetal1", 714.160, 1576.880],
  ["TopMetal1", 714.160, 1652.480],
  ["TopMetal1", 789.760, 64.880],
  ["TopMetal1", 789.760, 140.480],
  ["TopMetal1", 789.760, 216.080],
  ["TopMetal1", 789.760, 291.680],
  ["TopMetal1", 789.760, 367.280],
  ["TopMetal1", 789.760, 442.880],
  ["TopMetal1", 789.760, 518.480],
  ["TopMetal1", 789.760, 594.080],
  ["TopMetal1", 789.760, 669.680],
  ["TopMetal1", 789.760, 745.280],
  ["TopMetal1", 789.760, 820.880],
  ["TopMetal1", 789.760, 896.480],
  ["TopMetal1", 789.760, 972.080],
  ["TopMetal1", 789.760, 1047.680],
  ["TopMetal1", 789.760, 1123.280],
  ["TopMetal1", 789.760, 1198.880],
  ["TopMetal1", 789.760, 1274.480],
  ["TopMetal1", 789.760, 1350.080],
  ["TopMetal1", 789.760, 1425.680],
  ["TopMetal1", 789.760, 1501.280],
  ["TopMetal1", 789.760, 1576.880],
  ["TopMetal1", 789.760, 1652.480],
  ["TopMetal1", 865.360, 64.880],
  ["TopMetal1", 865.360, 140.480],
  ["TopMetal1", 865.360, 216.080],
  ["TopMetal1", 865.360, 291.680],
  ["TopMetal1", 865.360, 367.280],
  ["TopMetal1", 865.360, 442.880],
  ["TopMetal1", 865.360, 518.480],
  ["TopMetal1", 865.360, 594.080],
  ["TopMetal1", 865.360, 669.680],
  ["TopMetal1", 865.360, 745.280],
  ["TopMetal1", 865.360, 820.880],
  ["TopMetal1", 865.360, 896.480],
  ["TopMetal1", 865.360, 972.080],
  ["TopMetal1", 865.360, 1047.680],
  ["TopMetal1", 865.360, 1123.280],
  ["TopMetal1", 865.360, 1198.880],
  ["TopMetal1", 865.360, 1274.480],
  ["TopMetal1", 865.360, 1350.080],
  ["TopMetal1", 865.360, 1425.680],
  ["TopMetal1", 865.360, 1501.280],
  ["TopMetal1", 865.360, 1576.880],
  ["TopMetal1", 865.360, 1652.480],
  ["TopMetal1", 940.960, 64.880],
  ["TopMetal1", 940.960, 140.480],
  ["TopMetal1", 940.960, 216.080],
  ["TopMetal1", 940.960, 291.680],
  ["TopMetal1", 940.960, 367.280],
  ["TopMetal1", 940.960, 442.880],
  ["TopMetal1", 940.960, 518.480],
  ["TopMetal1", 940.960, 594.080],
  ["TopMetal1", 940.960, 669.680],
  ["TopMetal1", 940.960, 745.280],
  ["TopMetal1", 940.960, 820.880],
  ["TopMetal1", 940.960, 896.480],
  ["TopMetal1", 940.960, 972.080],
  ["TopMetal1", 940.960, 1047.680],
  ["TopMetal1", 940.960, 1123.280],
  ["TopMetal1", 940.960, 1198.880],
  ["TopMetal1", 940.960, 1274.480],
  ["TopMetal1", 940.960, 1350.080],
  ["TopMetal1", 940.960, 1425.680],
  ["TopMetal1", 940.960, 1501.280],
  ["TopMetal1", 940.960, 1576.880],
  ["TopMetal1", 940.960, 1652.480],
  ["TopMetal1", 1016.560, 64.880],
  ["TopMetal1", 1016.560, 140.480],
  ["TopMetal1", 1016.560, 216.080],
  ["TopMetal1", 1016.560, 291.680],
  ["TopMetal1", 1016.560, 367.280],
  ["TopMetal1", 1016.560, 442.880],
  ["TopMetal1", 1016.560, 518.480],
  ["TopMetal1", 1016.560, 594.080],
  ["TopMetal1", 1016.560, 669.680],
  ["TopMetal1", 1016.560, 745.280],
  ["TopMetal1", 1016.560, 820.880],
  ["TopMetal1", 1016.560, 896.480],
  ["TopMetal1", 1016.560, 972.080],
  ["TopMetal1", 1016.560, 1047.680],
  ["TopMetal1", 1016.560, 1123.280],
  ["TopMetal1", 1016.560, 1198.880],
  ["TopMetal1", 1016.560, 1274.480],
  ["TopMetal1", 1016.560, 1350.080],
  ["TopMetal1", 1016.560, 1425.680],
  ["TopMetal1", 1016.560, 1501.280],
  ["TopMetal1", 1016.560, 1576.880],
  ["TopMetal1", 1016.560, 1652.480],
  ["TopMetal1", 1092.160, 64.880],
  ["TopMetal1", 1092.160, 140.480],
  ["TopMetal1", 1092.160, 216.080],
  ["TopMetal1", 1092.160, 291.680],
  ["TopMetal1", 1092.160, 367.280],
  ["TopMetal1", 1092.160, 442.880],
  ["TopMetal1", 1092.160, 518.480],
  ["TopMetal1", 1092.160, 594.080],
  ["TopMetal1", 1092.160, 669.680],
  ["TopMetal1", 1092.160, 745.280],
  ["TopMetal1", 1092.160, 820.880],
  ["TopMetal1", 1092.160, 896.480],
  ["TopMetal1", 1092.160, 972.080],
  ["TopMetal1", 1092.160, 1047.680],
  ["TopMetal1", 1092.160, 1123.280],
  ["TopMetal1", 1092.160, 1198.880],
  ["TopMetal1", 1092.160, 1274.480],
  ["TopMetal1", 1092.160, 1350.080],
  ["TopMetal1", 1092.160, 1425.680],
  ["TopMetal1", 1092.160, 1501.280],
  ["TopMetal1", 1092.160, 1576.880],
  ["TopMetal1", 1092.160, 1652.480],
  ["TopMetal1", 1167.760, 64.880],
  ["TopMetal1", 1167.760, 140.480],
  ["TopMetal1", 1167.760, 216.080],
  ["TopMetal1", 1167.760, 291.680],
  ["TopMetal1", 1167.760, 367.280],
  ["TopMetal1", 1167.760, 442.880],
  ["TopMetal1", 1167.760, 518.480],
  ["TopMetal1", 1167.760, 594.080],
  ["TopMetal1", 1167.760, 669.680],
  ["TopMetal1", 1167.760, 745.280],
  ["TopMetal1", 1167.760, 820.880],
  ["TopMetal1", 1167.760, 896.480],
  ["TopMetal1", 1167.760, 972.080],
  ["TopMetal1", 1167.760, 1047.680],
  ["TopMetal1", 1167.760, 1123.280],
  ["TopMetal1", 1167.760, 1198.880],
  ["TopMetal1", 1167.760, 1274.480],
  ["TopMetal1", 1167.760, 1350.080],
  ["TopMetal1", 1167.760, 1425.680],
  ["TopMetal1", 1167.760, 1501.280],
  ["TopMetal1", 1167.760, 1576.880],
  ["TopMetal1", 1167.760, 1652.480],
  ["TopMetal1", 1243.360, 64.880],
  ["TopMetal1", 1243.360, 140.480],
  ["TopMetal1", 1243.360, 216.080],
  ["TopMetal1", 1243.360, 291.680],
  ["TopMetal1", 1243.360, 367.280],
  ["TopMetal1", 1243.360, 442.880],
  ["TopMetal1", 1243.360, 518.480],
  ["TopMetal1", 1243.360, 594.080],
  ["TopMetal1", 1243.360, 669.680],
  ["TopMetal1", 1243.360, 745.280],
  ["TopMetal1", 1243.360, 820.880],
  ["TopMetal1", 1243.360, 896.480],
  ["TopMetal1", 1243.360, 972.080],
  ["TopMetal1", 1243.360, 1047.680],
  ["TopMetal1", 1243.360, 1123.280],
  ["TopMetal1", 1243.360, 1198.880],
  ["TopMetal1", 1243.360, 1274.480],
  ["TopMetal1", 1243.360, 1350.080],
  ["TopMetal1", 1243.360, 1425.680],
  ["TopMetal1", 1243.360, 1501.280],
  ["TopMetal1", 1243.360, 1576.880],
  ["TopMetal1", 1243.360, 1652.480],
  ["TopMetal1", 1318.960, 64.880],
  ["TopMetal1", 1318.960, 140.480],
  ["TopMetal1", 1318.960, 216.080],
  ["TopMetal1", 1318.960, 291.680],
  ["TopMetal1", 1318.960, 367.280],
  ["TopMetal1", 1318.960, 442.880],
  ["TopMetal1", 1318.960, 518.480],
  ["TopMetal1", 1318.960, 594.080],
  ["TopMetal1", 1318.960, 669.680],
  ["TopMetal1", 1318.960, 745.280],
  ["TopMetal1", 1318.960, 820.880],
  ["TopMetal1", 1318.960, 896.480],
  ["TopMetal1", 1318.960, 972.080],
  ["TopMetal1", 1318.960, 1047.680],
  ["TopMetal1", 1318.960, 1123.280],
  ["TopMetal1", 1318.960, 1198.880],
  ["TopMetal1", 1318.960, 1274.480],
  ["TopMetal1", 1318.960, 1350.080],
  ["TopMetal1", 1318.960, 1425.680],
  ["TopMetal1", 1318.960, 1501.280],
  ["TopMetal1", 1318.960, 1576.880],
  ["TopMetal1", 1318.960, 1652.480],
  ["TopMetal1", 1394.560, 64.880],
  ["TopMetal1", 1394.560, 140.480],
  ["TopMetal1", 1394.560, 216.080],
  ["TopMetal1", 1394.560, 291.680],
  ["TopMetal1", 1394.560, 367.280],
  ["TopMetal1", 1394.560, 442.880],
  ["TopMetal1", 1394.560, 518.480],
  ["TopMetal1", 1394.560, 594.080],
  ["TopMetal1", 1394.560, 669.680],
  ["TopMetal1", 1394.560, 745.280],
  ["TopMetal1", 1394.560, 820.880],
  ["TopMetal1", 1394.560, 896.480],
  ["TopMetal1", 1394.560, 972.080],
  ["TopMetal1", 1394.560, 1047.680],
  ["TopMetal1", 1394.560, 1123.280],
  ["TopMetal1", 1394.560, 1198.880],
  ["TopMetal1", 1394.560, 1274.480],
  ["TopMetal1", 1394.560, 1350.080],
  ["TopMetal1", 1394.560, 1425.680],
  ["TopMetal1", 1394.560, 1501.280],
  ["TopMetal1", 1394.560, 1576.880],
  ["TopMetal1", 1394.560, 1652.480],
  ["TopMetal1", 1470.160, 64.880],
  ["TopMetal1", 1470.160, 140.480],
  ["TopMetal1", 1470.160, 216.080],
  ["TopMetal1", 1470.160, 291.680],
  ["TopMetal1", 1470.160, 367.280],
  ["TopMetal1", 1470.160, 442.880],
  ["TopMetal1", 1470.160, 518.480],
  ["TopMetal1", 1470.160, 594.080],
  ["TopMetal1", 1470.160, 669.680],
  ["TopMetal1", 1470.160, 745.280],
  ["TopMetal1", 1470.160, 820.880],
  ["TopMetal1", 1470.160, 896.480],
  ["TopMetal1", 1470.160, 972.080],
  ["TopMetal1", 1470.160, 1047.680],
  ["TopMetal1", 1470.160, 1123.280],
  ["TopMetal1", 1470.160, 1198.880],
  ["TopMetal1", 1470.160, 1274.480],
  ["TopMetal1", 1470.160, 1350.080],
  ["TopMetal1", 1470.160, 1425.680],
  ["TopMetal1", 1470.160, 1501.280],
  ["TopMetal1", 1470.160, 1576.880],
  ["TopMetal1", 1470.160, 1652.480],
  ["TopMetal1", 1545.760, 64.880],
  ["TopMetal1", 1545.760, 140.480],
  ["TopMetal1", 1545.760, 216.080],
  ["TopMetal1", 1545.760, 291.680],
  ["TopMetal1", 1545.760, 367.280],
  ["TopMetal1", 1545.760, 442.880],
  ["TopMetal1", 1545.760, 518.480],
  ["TopMetal1", 1545.760, 594.080],
  ["TopMetal1", 1545.760, 669.680],
  ["TopMetal1", 1545.760, 745.280],
  ["TopMetal1", 1545.760, 820.880],
  ["TopMetal1", 1545.760, 896.480],
  ["TopMetal1", 1545.760, 972.080],
  ["TopMetal1", 1545.760, 1047.680],
  ["TopMetal1", 1545.760, 1123.280],
  ["TopMetal1", 1545.760, 1198.880],
  ["TopMetal1", 1545.760, 1274.480],
  ["TopMetal1", 1545.760, 1350.080],
  ["TopMetal1", 1545.760, 1425.680],
  ["TopMetal1", 1545.760, 1501.280],
  ["TopMetal1", 1545.760, 1576.880],
  ["TopMetal1", 1545.760, 1652.480],
  ["TopMetal1", 1621.360, 64.880],
  ["TopMetal1", 1621.360, 140.480],
  ["TopMetal1", 1621.360, 216.080],
  ["TopMetal1", 1621.360, 291.680],
  ["TopMetal1", 1621.360, 367.280],
  ["TopMetal1", 1621.360, 442.880],
  ["TopMetal1", 1621.360, 518.480],
  ["TopMetal1", 1621.360, 594.080],
  ["TopMetal1", 1621.360, 669.680],
  ["TopMetal1", 1621.360, 745.280],
  ["TopMetal1", 1621.360, 820.880],
  ["TopMetal1", 1621.360, 896.480],
  ["TopMetal1", 1621.360, 972.080],
  ["TopMetal1", 1621.360, 1047.680],
  ["TopMetal1", 1621.360, 1123.280],
  ["TopMetal1", 1621.360, 1198.880],
  ["TopMetal1", 1621.360, 1274.480],
  ["TopMetal1", 1621.360, 1350.080],
  ["TopMetal1", 1621.360, 1425.680],
  ["TopMetal1", 1621.360, 1501.280],
  ["TopMetal1", 1621.360, 1576.880],
  ["TopMetal1", 1621.360, 1652.480],
  ["TopMetal1", 1696.960, 64.880],
  ["TopMetal1", 1696.960, 140.480],
  ["TopMetal1", 1696.960, 216.080],
  ["TopMetal1", 1696.960, 291.680],
  ["TopMetal1", 1696.960, 367.280],
  ["TopMetal1", 1696.960, 442.880],
  ["TopMetal1", 1696.960, 518.480],
  ["TopMetal1", 1696.960, 594.080],
  ["TopMetal1", 1696.960, 669.680],
  ["TopMetal1", 1696.960, 745.280],
  ["TopMetal1", 1696.960, 820.880],
  ["TopMetal1", 1696.960, 896.480],
  ["TopMetal1", 1696.960, 972.080],
  ["TopMetal1", 1696.960, 1047.680],
  ["TopMetal1", 1696.960, 1123.280],
  ["TopMetal1", 1696.960, 1198.880],
  ["TopMetal1", 1696.960, 1274.480],
  ["TopMetal1", 1696.960, 1350.080],
  ["TopMetal1", 1696.960, 1425.680],
  ["TopMetal1", 1696.960, 1501.280],
  ["TopMetal1", 1696.960, 1576.880],
  ["TopMetal1", 1696.960, 1652.480],
  ["TopMetal1", 1772.560, 64.880],
  ["TopMetal1", 1772.560, 140.480],
  ["TopMetal1", 1772.560, 216.080],
  ["TopMetal1", 1772.560, 291.680],
  ["TopMetal1", 1772.560, 367.280],
  ["TopMetal1", 1772.560, 442.880],
  ["TopMetal1", 1772.560, 518.480],
  ["TopMetal1", 1772.560, 594.080],
  ["TopMetal1", 1772.560, 669.680],
  ["TopMetal1", 1772.560, 745.280],
  ["TopMetal1", 1772.560, 820.880],
  ["TopMetal1", 1772.560, 896.480],
  ["TopMetal1", 1772.560, 972.080],
  ["TopMetal1", 1772.560, 1047.680],
  ["TopMetal1", 1772.560, 1123.280],
  ["TopMetal1", 1772.560, 1198.880],
  ["TopMetal1", 1772.560, 1274.480],
  ["TopMetal1", 1772.560, 1350.080],
  ["TopMetal1", 1772.560, 1425.680],
  ["TopMetal1", 1772.560, 1501.280],
  ["TopMetal1", 1772.560, 1576.880],
  ["TopMetal1", 1772.560, 1652.480],
  ["TopMetal1", 1848.160, 64.880],
  ["TopMetal1", 1848.160, 140.480],
  ["TopMetal1", 1848.160, 216.080],
  ["TopMetal1", 1848.160, 291.680],
  ["TopMetal1", 1848.160, 367.280],
  ["TopMetal1", 1848.160, 442.880],
  ["TopMetal1", 1848.160, 518.480],
  ["TopMetal1", 1848.160, 594.080],
  ["TopMetal1", 1848.160, 669.680],
  ["TopMetal1", 1848.160, 745.280],
  ["TopMetal1", 1848.160, 820.880],
  ["TopMetal1", 1848.160, 896.480],
  ["TopMetal1", 1848.160, 972.080],
  ["TopMetal1", 1848.160, 1047.680],
  ["TopMetal1", 1848.160, 1123.280],
  ["TopMetal1", 1848.160, 1198.880],
  ["TopMetal1", 1848.160, 1274.480],
  ["TopMetal1", 1848.160, 1350.080],
  ["TopMetal1", 1848.160, 1425.680],
  ["TopMetal1", 1848.160, 1501.280],
  ["TopMetal1", 1848.160, 1576.880],
  ["TopMetal1", 1848.160, 1652.480],
  ["TopMetal1", 1923.760, 64.880],
  ["TopMetal1", 1923.760, 140.480],
  ["TopMetal1", 1923.760, 216.080],
  ["TopMetal1", 1923.760, 291.680],
  ["TopMetal1", 1923.760, 367.280],
  ["TopMetal1", 1923.760, 442.880],
  ["TopMetal1", 1923.760, 518.480],
  ["TopMetal1", 1923.760, 594.080],
  ["TopMetal1", 1923.760, 669.680],
  ["TopMetal1", 1923.760, 745.280],
  ["TopMetal1", 1923.760, 820.880],
  ["TopMetal1", 1923.760, 896.480],
  ["TopMetal1", 1923.760, 972.080],
  ["TopMetal1", 1923.760, 1047.680],
  ["TopMetal1", 1923.760, 1123.280],
  ["TopMetal1", 1923.760, 1198.880],
  ["TopMetal1", 1923.760, 1274.480],
  ["TopMetal1", 1923.760, 1350.080],
  ["TopMetal1", 1923.760, 1425.680],
  ["TopMetal1", 1923.760, 1501.280],
  ["TopMetal1", 1923.760, 1576.880],
  ["TopMetal1", 1923.760, 1652.480],
  ["TopMetal1", 1999.360, 64.880],
  ["TopMetal1", 1999.360, 140.480],
  ["TopMetal1", 1999.360, 216.080],
  ["TopMetal1", 1999.360, 291.680],
  ["TopMetal1", 1999.360, 367.280],
  ["TopMetal1", 1999.360, 442.880],
  ["TopMetal1", 1999.360, 518.480],
  ["TopMetal1", 1999.360, 594.080],
  ["TopMetal1", 1999.360, 669.680],
  ["TopMetal1", 1999.360, 745.280],
  ["TopMetal1", 1999.360, 820.880],
  ["TopMetal1", 1999.360, 896.480],
  ["TopMetal1", 1999.360, 972.080],
  ["TopMetal1", 1999.360, 1047.680],
  ["TopMetal1", 1999.360, 1123.280],
  ["TopMetal1", 1999.360, 1198.880],
  ["TopMetal1", 1999.360, 1274.480],
  ["TopMetal1", 1999.360, 1350.080],
  ["TopMetal1", 1999.360, 1425.680],
  ["TopMetal1", 1999.360, 1501.280],
  ["TopMetal1", 1999.360, 1576.880],
  ["TopMetal1", 1999.360, 1652.480],
  ["TopMetal1", 2074.960, 64.880],
  ["TopMetal1", 2074.960, 140.480],
  ["TopMetal1", 2074.960, 216.080],
  ["TopMetal1", 2074.960, 291.680],
  ["TopMetal1", 2074.960, 367.280],
  ["TopMetal1", 2074.960, 442.880],
  ["TopMetal1", 2074.960, 518.480],
  ["TopMetal1", 2074.960, 594.080],
  ["TopMetal1", 2074.960, 669.680],
  ["TopMetal1", 2074.960, 745.280],
  ["TopMetal1", 2074.960, 820.880],
  ["TopMetal1", 2074.960, 896.480],
  ["TopMetal1", 2074.960, 972.080],
  ["TopMetal1", 2074.960, 1047.680],
  ["TopMetal1", 2074.960, 1123.280],
  ["TopMetal1", 2074.960, 1198.880],
  ["TopMetal1", 2150.560, 64.880],
  ["TopMetal1", 2150.560, 140.480],
  ["TopMetal1", 2150.560, 216.080],
  ["TopMetal1", 2150.560, 291.680],
  ["TopMetal1", 2150.560, 367.280],
  ["TopMetal1", 2150.560, 442.880],
  ["TopMetal1", 2150.560, 518.480],
  ["TopMetal1", 2150.560, 594.080],
  ["TopMetal1", 2150.560, 669.680],
  ["TopMetal1", 2150.560, 745.280],
  ["TopMetal1", 2150.560, 820.880],
  ["TopMetal1", 2150.560, 896.480],
  ["TopMetal1", 2150.560, 972.080],
  ["TopMetal1", 2150.560, 1047.680],
  ["TopMetal1", 2150.560, 1123.280],
  ["TopMetal1", 2150.560, 1198.880],
  ["TopMetal1", 2226.160, 64.880],
  ["TopMetal1", 2226.160, 140.480],
  ["TopMetal1", 2226.160, 216.080],
  ["TopMetal1", 2226.160, 291.680],
  ["TopMetal1", 2226.160, 367.280],
  ["TopMetal1", 2226.160, 442.880],
  ["TopMetal1", 2226.160, 518.480],
  ["TopMetal1", 2226.160, 594.080],
  ["TopMetal1", 2226.160, 669.680],
  ["TopMetal1", 2226.160, 745.280],
  ["TopMetal1", 2226.160, 820.880],
  ["TopMetal1", 2226.160, 896.480],
  ["TopMetal1", 2226.160, 972.080],
  ["TopMetal1", 2226.160, 1047.680],
  ["TopMetal1", 2226.160, 1123.280],
  ["TopMetal1", 2226.160, 1198.880],
  ["TopMetal1", 2301.760, 64.880],
  ["TopMetal1", 2301.760, 140.480],
  ["TopMetal1", 2301.760, 216.080],
  ["TopMetal1", 2301.760, 291.680],
  ["TopMetal1", 2301.760, 367.280],
  ["TopMetal1", 2301.760, 442.880],
  ["TopMetal1", 2301.760, 518.480],
  ["TopMetal1", 2301.760, 594.080],
  ["TopMetal1", 2301.760, 669.680],
  ["TopMetal1", 2301.760, 745.280],
  ["TopMetal1", 2301.760, 820.880],
  ["TopMetal1", 2301.760, 896.480],
  ["TopMetal1", 2301.760, 972.080],
  ["TopMetal1", 2301.760, 1047.680],
  ["TopMetal1", 2301.760, 1123.280],
  ["TopMetal1", 2301.760, 1198.880],
  ["TopMetal1", 2377.360, 64.880],
  ["TopMetal1", 2377.360, 140.480],
  ["TopMetal1", 2377.360, 216.080],
  ["TopMetal1", 2377.360, 291.680],
  ["TopMetal1", 2377.360, 367.280],
  ["TopMetal1", 2377.360, 442.880],
  ["TopMetal1", 2377.360, 518.480],
  ["TopMetal1", 2377.360, 594.080],
  ["TopMetal1", 2377.360, 669.680],
  ["TopMetal1", 2377.360, 745.280],
  ["TopMetal1", 2377.360, 820.880],
  ["TopMetal1", 2377.360, 896.480],
  ["TopMetal1", 2377.360, 972.080],
  ["TopMetal1", 2377.360, 1047.680],
  ["TopMetal1", 2377.360, 1123.280],
  ["TopMetal1", 2377.360, 1198.880],
  ["TopMetal1", 2452.960, 64.880],
  ["TopMetal1", 2452.960, 140.480],
  ["TopMetal1", 2452.960, 216.080],
  ["TopMetal1", 2452.960, 291.680],
  ["TopMetal1", 2452.960, 367.280],
  ["TopMetal1", 2452.960, 442.880],
  ["TopMetal1", 2452.960, 518.480],
  ["TopMetal1", 2452.960, 594.080],
  ["TopMetal1", 2452.960, 669.680],
  ["TopMetal1", 2452.960, 745.280],
  ["TopMetal1", 2452.960, 820.880],
  ["TopMetal1", 2452.960, 896.480],
  ["TopMetal1", 2452.960, 972.080],
  ["TopMetal1", 2452.960, 1047.680],
  ["TopMetal1", 2452.960, 1123.280],
  ["TopMetal1", 2452.960, 1198.880],
]
