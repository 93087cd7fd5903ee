# Top sign-off settings of both runs

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan chains are stitched in the flow, which rewires the scan ports, and functional mode holds scan_en and test_mode at 0."

[[allow]]
what = "unread_input"
names = ["HBURST", "HPROT", "HMASTLOCK"]
reason = "The slave answers single transfers only and gives every master the same access, so the burst type, protection and lock inputs of AHB-Lite carry no information it uses."

[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[30]", "HWDATA[31]"]
reason = "HTRANS[1] alone tells a transfer from IDLE and BUSY, since the slave treats SEQ and NONSEQ alike, and no register holds more than 30 bits of write data."

# Clock-domain crossings of the top, besides the synchronized levels of
# each release
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "hresetn", "adc_rst_n"]
modes = ["func"]
reason = "Each reset pin reaches every domain only through a two-flop reset synchronizer of that domain."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_address", "u_bridge.response_data"]
reason = "The bridge's request fields are held from the request's rise until the acknowledge returns, and the core side takes them only on the synchronized request; the read data is held likewise and the hclk side takes it only on the synchronized acknowledge."

[[mode]]
name = "func"
sdc = ["constraints/iquique_cmp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iquique_cmp/shift.sdc"]

# Scan outputs in functional mode carry only the chain's last flop
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 25]
