.. Written by scripts/pin_table.py from the final layout of run 053; do not edit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Port
     - Layer
     - x, um
     - y, um
     - Size, um
   * - notch's upper edge, left to right
     - 1
     - ``rx_rst_n``
     - Metal2
     - 695.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 2
     - ``afe_data[0]``
     - Metal2
     - 707.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 3
     - ``afe_data[1]``
     - Metal2
     - 719.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 4
     - ``afe_data[2]``
     - Metal2
     - 731.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 5
     - ``rx_fclk``
     - Metal2
     - 743.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 6
     - ``afe_data[3]``
     - Metal2
     - 755.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 7
     - ``afe_data[4]``
     - Metal2
     - 767.76
     - 976.24
     - 0.30 x 2.00
   * -
     - 8
     - ``afe_data[5]``
     - Metal2
     - 779.76
     - 976.24
     - 0.30 x 2.00
   * - right edge, bottom to top
     - 1
     - ``tx_valid``
     - Metal3
     - 1,598.36
     - 607.11
     - 2.00 x 0.30
   * -
     - 2
     - ``tx_ref[0]``
     - Metal3
     - 1,598.36
     - 615.09
     - 2.00 x 0.30
   * -
     - 3
     - ``tx_ref[1]``
     - Metal3
     - 1,598.36
     - 623.07
     - 2.00 x 0.30
   * -
     - 4
     - ``tx_ref[2]``
     - Metal3
     - 1,598.36
     - 631.05
     - 2.00 x 0.30
   * -
     - 5
     - ``tx_ref[3]``
     - Metal3
     - 1,598.36
     - 639.03
     - 2.00 x 0.30
   * -
     - 6
     - ``tx_ref[4]``
     - Metal3
     - 1,598.36
     - 647.43
     - 2.00 x 0.30
   * -
     - 7
     - ``tx_ref[5]``
     - Metal3
     - 1,598.36
     - 655.41
     - 2.00 x 0.30
   * -
     - 8
     - ``tx_ref[6]``
     - Metal3
     - 1,598.36
     - 663.39
     - 2.00 x 0.30
   * -
     - 9
     - ``tx_ref[7]``
     - Metal3
     - 1,598.36
     - 671.37
     - 2.00 x 0.30
   * -
     - 10
     - ``tx_ref[8]``
     - Metal3
     - 1,598.36
     - 679.35
     - 2.00 x 0.30
   * -
     - 11
     - ``tx_ref[9]``
     - Metal3
     - 1,598.36
     - 687.33
     - 2.00 x 0.30
   * -
     - 12
     - ``ec_err_valid``
     - Metal3
     - 1,598.36
     - 695.31
     - 2.00 x 0.30
   * -
     - 13
     - ``ec_err[0]``
     - Metal3
     - 1,598.36
     - 703.29
     - 2.00 x 0.30
   * -
     - 14
     - ``ec_err[1]``
     - Metal3
     - 1,598.36
     - 711.27
     - 2.00 x 0.30
   * -
     - 15
     - ``ec_err[2]``
     - Metal3
     - 1,598.36
     - 719.25
     - 2.00 x 0.30
   * -
     - 16
     - ``ec_err[3]``
     - Metal3
     - 1,598.36
     - 727.23
     - 2.00 x 0.30
   * -
     - 17
     - ``ec_err[4]``
     - Metal3
     - 1,598.36
     - 735.21
     - 2.00 x 0.30
   * -
     - 18
     - ``ec_err[5]``
     - Metal3
     - 1,598.36
     - 743.19
     - 2.00 x 0.30
   * -
     - 19
     - ``ec_err[6]``
     - Metal3
     - 1,598.36
     - 751.17
     - 2.00 x 0.30
   * -
     - 20
     - ``ec_err[7]``
     - Metal3
     - 1,598.36
     - 759.15
     - 2.00 x 0.30
   * -
     - 21
     - ``ec_err[8]``
     - Metal3
     - 1,598.36
     - 767.13
     - 2.00 x 0.30
   * -
     - 22
     - ``ec_err[9]``
     - Metal3
     - 1,598.36
     - 775.11
     - 2.00 x 0.30
   * -
     - 23
     - ``ec_err[10]``
     - Metal3
     - 1,598.36
     - 783.09
     - 2.00 x 0.30
   * -
     - 24
     - ``ec_err[11]``
     - Metal3
     - 1,598.36
     - 791.07
     - 2.00 x 0.30
   * -
     - 25
     - ``ec_ref[0]``
     - Metal3
     - 1,598.36
     - 799.05
     - 2.00 x 0.30
   * -
     - 26
     - ``ec_ref[1]``
     - Metal3
     - 1,598.36
     - 807.03
     - 2.00 x 0.30
   * -
     - 27
     - ``ec_ref[2]``
     - Metal3
     - 1,598.36
     - 815.43
     - 2.00 x 0.30
   * -
     - 28
     - ``ec_ref[3]``
     - Metal3
     - 1,598.36
     - 823.41
     - 2.00 x 0.30
   * -
     - 29
     - ``ec_ref[4]``
     - Metal3
     - 1,598.36
     - 831.39
     - 2.00 x 0.30
   * -
     - 30
     - ``ec_ref[5]``
     - Metal3
     - 1,598.36
     - 839.37
     - 2.00 x 0.30
   * -
     - 31
     - ``ec_ref[6]``
     - Metal3
     - 1,598.36
     - 847.35
     - 2.00 x 0.30
   * -
     - 32
     - ``ec_ref[7]``
     - Metal3
     - 1,598.36
     - 855.33
     - 2.00 x 0.30
   * -
     - 33
     - ``ec_ref[8]``
     - Metal3
     - 1,598.36
     - 863.31
     - 2.00 x 0.30
   * -
     - 34
     - ``ec_ref[9]``
     - Metal3
     - 1,598.36
     - 871.29
     - 2.00 x 0.30
   * -
     - 35
     - ``ec_ref[10]``
     - Metal3
     - 1,598.36
     - 879.27
     - 2.00 x 0.30
   * -
     - 36
     - ``ec_ref[11]``
     - Metal3
     - 1,598.36
     - 887.25
     - 2.00 x 0.30
   * -
     - 37
     - ``ec_ref[12]``
     - Metal3
     - 1,598.36
     - 895.23
     - 2.00 x 0.30
   * -
     - 38
     - ``ec_ref[13]``
     - Metal3
     - 1,598.36
     - 903.21
     - 2.00 x 0.30
   * -
     - 39
     - ``ec_ref[14]``
     - Metal3
     - 1,598.36
     - 911.19
     - 2.00 x 0.30
   * -
     - 40
     - ``ec_ref[15]``
     - Metal3
     - 1,598.36
     - 919.17
     - 2.00 x 0.30
   * -
     - 41
     - ``ec_ref_valid``
     - Metal3
     - 1,598.36
     - 927.15
     - 2.00 x 0.30
   * -
     - 42
     - ``core_rst_n``
     - Metal3
     - 1,598.36
     - 955.29
     - 2.00 x 0.30
   * -
     - 43
     - ``clk_core``
     - Metal3
     - 1,598.36
     - 975.45
     - 2.00 x 0.30
   * -
     - 44
     - ``test_mode``
     - Metal3
     - 1,598.36
     - 995.19
     - 2.00 x 0.30
   * -
     - 45
     - ``scan_en``
     - Metal3
     - 1,598.36
     - 1,001.07
     - 2.00 x 0.30
   * -
     - 46
     - ``scan_in[0]``
     - Metal3
     - 1,598.36
     - 1,007.37
     - 2.00 x 0.30
   * -
     - 47
     - ``scan_in[1]``
     - Metal3
     - 1,598.36
     - 1,013.25
     - 2.00 x 0.30
   * -
     - 48
     - ``scan_in[2]``
     - Metal3
     - 1,598.36
     - 1,019.13
     - 2.00 x 0.30
   * -
     - 49
     - ``scan_in[3]``
     - Metal3
     - 1,598.36
     - 1,025.43
     - 2.00 x 0.30
   * -
     - 50
     - ``scan_in[4]``
     - Metal3
     - 1,598.36
     - 1,031.31
     - 2.00 x 0.30
   * -
     - 51
     - ``scan_in[5]``
     - Metal3
     - 1,598.36
     - 1,037.19
     - 2.00 x 0.30
   * -
     - 52
     - ``scan_in[6]``
     - Metal3
     - 1,598.36
     - 1,043.07
     - 2.00 x 0.30
   * -
     - 53
     - ``scan_in[7]``
     - Metal3
     - 1,598.36
     - 1,049.37
     - 2.00 x 0.30
   * -
     - 54
     - ``scan_out[0]``
     - Metal3
     - 1,598.36
     - 1,055.25
     - 2.00 x 0.30
   * -
     - 55
     - ``scan_out[1]``
     - Metal3
     - 1,598.36
     - 1,061.13
     - 2.00 x 0.30
   * -
     - 56
     - ``scan_out[2]``
     - Metal3
     - 1,598.36
     - 1,067.43
     - 2.00 x 0.30
   * -
     - 57
     - ``scan_out[3]``
     - Metal3
     - 1,598.36
     - 1,073.31
     - 2.00 x 0.30
   * -
     - 58
     - ``scan_out[4]``
     - Metal3
     - 1,598.36
     - 1,079.19
     - 2.00 x 0.30
   * -
     - 59
     - ``scan_out[5]``
     - Metal3
     - 1,598.36
     - 1,085.07
     - 2.00 x 0.30
   * -
     - 60
     - ``scan_out[6]``
     - Metal3
     - 1,598.36
     - 1,091.37
     - 2.00 x 0.30
   * -
     - 61
     - ``scan_out[7]``
     - Metal3
     - 1,598.36
     - 1,097.25
     - 2.00 x 0.30
   * - top edge, left to right
     - 1
     - ``clk_apb``
     - Metal2
     - 1,319.28
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 2
     - ``apb_rst_n``
     - Metal2
     - 1,322.16
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 3
     - ``apb_psel``
     - Metal2
     - 1,325.52
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 4
     - ``apb_penable``
     - Metal2
     - 1,328.88
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 5
     - ``apb_pwrite``
     - Metal2
     - 1,332.24
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 6
     - ``apb_pready``
     - Metal2
     - 1,335.60
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 7
     - ``apb_pslverr``
     - Metal2
     - 1,338.96
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 8
     - ``apb_paddr[0]``
     - Metal2
     - 1,342.32
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 9
     - ``apb_paddr[1]``
     - Metal2
     - 1,345.68
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 10
     - ``apb_paddr[2]``
     - Metal2
     - 1,349.04
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 11
     - ``apb_paddr[3]``
     - Metal2
     - 1,352.40
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 12
     - ``apb_paddr[4]``
     - Metal2
     - 1,355.76
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 13
     - ``apb_paddr[5]``
     - Metal2
     - 1,358.64
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 14
     - ``apb_paddr[6]``
     - Metal2
     - 1,362.00
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 15
     - ``apb_paddr[7]``
     - Metal2
     - 1,365.36
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 16
     - ``apb_paddr[8]``
     - Metal2
     - 1,368.72
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 17
     - ``apb_paddr[9]``
     - Metal2
     - 1,372.08
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 18
     - ``apb_paddr[10]``
     - Metal2
     - 1,375.44
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 19
     - ``apb_paddr[11]``
     - Metal2
     - 1,378.80
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 20
     - ``apb_pwdata[0]``
     - Metal2
     - 1,382.16
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 21
     - ``apb_pwdata[1]``
     - Metal2
     - 1,385.52
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 22
     - ``apb_pwdata[2]``
     - Metal2
     - 1,388.88
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 23
     - ``apb_pwdata[3]``
     - Metal2
     - 1,392.24
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 24
     - ``apb_pwdata[4]``
     - Metal2
     - 1,395.12
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 25
     - ``apb_pwdata[5]``
     - Metal2
     - 1,398.48
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 26
     - ``apb_pwdata[6]``
     - Metal2
     - 1,401.84
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 27
     - ``apb_pwdata[7]``
     - Metal2
     - 1,405.20
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 28
     - ``apb_pwdata[8]``
     - Metal2
     - 1,408.56
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 29
     - ``apb_pwdata[9]``
     - Metal2
     - 1,411.92
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 30
     - ``apb_pwdata[10]``
     - Metal2
     - 1,415.28
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 31
     - ``apb_pwdata[11]``
     - Metal2
     - 1,418.64
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 32
     - ``apb_pwdata[12]``
     - Metal2
     - 1,422.00
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 33
     - ``apb_pwdata[13]``
     - Metal2
     - 1,425.36
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 34
     - ``apb_pwdata[14]``
     - Metal2
     - 1,428.72
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 35
     - ``apb_pwdata[15]``
     - Metal2
     - 1,431.60
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 36
     - ``apb_pwdata[16]``
     - Metal2
     - 1,434.96
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 37
     - ``apb_pwdata[17]``
     - Metal2
     - 1,438.32
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 38
     - ``apb_pwdata[18]``
     - Metal2
     - 1,441.68
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 39
     - ``apb_pwdata[19]``
     - Metal2
     - 1,445.04
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 40
     - ``apb_pwdata[20]``
     - Metal2
     - 1,448.40
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 41
     - ``apb_pwdata[21]``
     - Metal2
     - 1,451.76
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 42
     - ``apb_pwdata[22]``
     - Metal2
     - 1,455.12
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 43
     - ``apb_pwdata[23]``
     - Metal2
     - 1,458.48
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 44
     - ``apb_pwdata[24]``
     - Metal2
     - 1,461.84
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 45
     - ``apb_pwdata[25]``
     - Metal2
     - 1,465.20
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 46
     - ``apb_pwdata[26]``
     - Metal2
     - 1,468.08
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 47
     - ``apb_pwdata[27]``
     - Metal2
     - 1,471.44
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 48
     - ``apb_pwdata[28]``
     - Metal2
     - 1,474.80
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 49
     - ``apb_pwdata[29]``
     - Metal2
     - 1,478.16
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 50
     - ``apb_pwdata[30]``
     - Metal2
     - 1,481.52
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 51
     - ``apb_pwdata[31]``
     - Metal2
     - 1,484.88
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 52
     - ``apb_prdata[0]``
     - Metal2
     - 1,488.24
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 53
     - ``apb_prdata[1]``
     - Metal2
     - 1,491.60
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 54
     - ``apb_prdata[2]``
     - Metal2
     - 1,494.96
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 55
     - ``apb_prdata[3]``
     - Metal2
     - 1,498.32
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 56
     - ``apb_prdata[4]``
     - Metal2
     - 1,501.68
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 57
     - ``apb_prdata[5]``
     - Metal2
     - 1,505.04
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 58
     - ``apb_prdata[6]``
     - Metal2
     - 1,507.92
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 59
     - ``apb_prdata[7]``
     - Metal2
     - 1,511.28
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 60
     - ``apb_prdata[8]``
     - Metal2
     - 1,514.64
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 61
     - ``apb_prdata[9]``
     - Metal2
     - 1,518.00
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 62
     - ``apb_prdata[10]``
     - Metal2
     - 1,521.36
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 63
     - ``apb_prdata[11]``
     - Metal2
     - 1,524.72
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 64
     - ``apb_prdata[12]``
     - Metal2
     - 1,528.08
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 65
     - ``apb_prdata[13]``
     - Metal2
     - 1,531.44
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 66
     - ``apb_prdata[14]``
     - Metal2
     - 1,534.80
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 67
     - ``apb_prdata[15]``
     - Metal2
     - 1,538.16
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 68
     - ``apb_prdata[16]``
     - Metal2
     - 1,541.52
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 69
     - ``apb_prdata[17]``
     - Metal2
     - 1,544.40
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 70
     - ``apb_prdata[18]``
     - Metal2
     - 1,547.76
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 71
     - ``apb_prdata[19]``
     - Metal2
     - 1,551.12
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 72
     - ``apb_prdata[20]``
     - Metal2
     - 1,554.48
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 73
     - ``apb_prdata[21]``
     - Metal2
     - 1,557.84
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 74
     - ``apb_prdata[22]``
     - Metal2
     - 1,561.20
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 75
     - ``apb_prdata[23]``
     - Metal2
     - 1,564.56
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 76
     - ``apb_prdata[24]``
     - Metal2
     - 1,567.92
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 77
     - ``apb_prdata[25]``
     - Metal2
     - 1,571.28
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 78
     - ``apb_prdata[26]``
     - Metal2
     - 1,574.64
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 79
     - ``apb_prdata[27]``
     - Metal2
     - 1,578.00
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 80
     - ``apb_prdata[28]``
     - Metal2
     - 1,580.88
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 81
     - ``apb_prdata[29]``
     - Metal2
     - 1,584.24
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 82
     - ``apb_prdata[30]``
     - Metal2
     - 1,587.60
     - 1,949.48
     - 0.30 x 2.00
   * -
     - 83
     - ``apb_prdata[31]``
     - Metal2
     - 1,590.96
     - 1,949.48
     - 0.30 x 2.00
