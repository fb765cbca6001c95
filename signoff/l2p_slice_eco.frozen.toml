# ============================================================================
# l2p_slice_eco.frozen.toml : frozen layout of the ECO, generated
# ============================================================================

# Written by flow/eco/frozen_except.py from the start and routed DEF,
# not edited by hand (make frozen-except-eco).
[frozen]
start  = "build/l2p_slice_eco/frozen.def"
keep   = ["pins", "pin_order", "outline", "ports", "clock_tree", "placement"]
except = [
  'u_held_updates.superseded*',
  'u_held_updates.merged*',
  'u_miss_slots.fill_row_slot*',
  '_41163_',
  '_41165_',
  '_41166_',
  '_41168_',
  '_41169_',
  '_41171_',
  '_41172_',
  '_41174_',
  '_41175_',
  '_41177_',
  '_41178_',
  '_41180_',
  '_41181_',
  '_41183_',
  '_41184_',
  '_41186_',
  '_41190_',
  '_41192_',
  '_41193_',
  '_41195_',
  '_41196_',
  '_41198_',
  '_41199_',
  '_41201_',
  '_41202_',
  '_41204_',
  '_41205_',
  '_41207_',
  '_41208_',
  '_41210_',
  '_41211_',
  '_41213_',
  '_41214_',
  '_41216_',
  '_41217_',
  '_41219_',
  '_41220_',
  '_41222_',
  '_41223_',
  '_41225_',
  '_41226_',
  '_41228_',
  '_41229_',
  '_41232_',
  '_41234_',
  '_41235_',
  '_41238_',
  '_41240_',
  '_41241_',
  '_41243_',
  '_41244_',
  '_41246_',
  '_41247_',
  '_41249_',
  '_41250_',
  '_41252_',
  '_41253_',
  '_41255_',
  '_41256_',
  '_41258_',
  '_41259_',
  '_41261_',
  '_41262_',
  '_41264_',
  '_41265_',
  '_41267_',
  '_41268_',
  '_41270_',
  '_41271_',
  '_41273_',
  '_41274_',
  '_41276_',
  '_41277_',
  '_41279_',
  '_41280_',
  '_41282_',
  '_41283_',
  '_41285_',
  '_41286_',
  '_41288_',
  '_41289_',
  '_41291_',
  '_41292_',
  '_41296_',
  '_41297_',
  '_41299_',
  '_41300_',
  '_41302_',
  '_41303_',
  '_41305_',
  '_41306_',
  '_41308_',
  '_41309_',
  '_41311_',
  '_41312_',
  '_41314_',
  '_41315_',
  '_41317_',
  '_41318_',
  '_41320_',
  '_41321_',
  '_41323_',
  '_41324_',
  '_41327_',
  '_41329_',
  '_41330_',
  '_41332_',
  '_41333_',
  '_41335_',
  '_41336_',
  '_41338_',
  '_41339_',
  '_41341_',
  '_41342_',
  '_41344_',
  '_41345_',
  '_41347_',
  '_41348_',
  '_41350_',
  '_41351_',
  '_41353_',
  '_41354_',
  '_41356_',
  '_41357_',
  '_41359_',
  '_41360_',
  '_41362_',
  '_41363_',
  '_41365_',
  '_41366_',
  '_41368_',
  '_41369_',
  '_41371_',
  '_41372_',
  '_41374_',
  '_41375_',
  '_41377_',
  '_41378_',
  '_41381_',
  '_41383_',
  '_41393_',
  '_41395_',
  '_41399_',
  '_41401_',
  '_41402_',
  '_41404_',
  '_41405_',
  '_41408_',
  '_41410_',
  '_41414_',
  '_41417_',
  '_41419_',
  '_41420_',
  '_41422_',
  '_41423_',
  '_41425_',
  '_41426_',
  '_41428_',
  '_41429_',
  '_41431_',
  '_41432_',
  '_41434_',
  '_41435_',
  '_41437_',
  '_41438_',
  '_41440_',
  '_41444_',
  '_41446_',
  '_41447_',
  '_41449_',
  '_41450_',
  '_41452_',
  '_41456_',
  '_41458_',
  '_41459_',
  '_41461_',
  '_41465_',
  '_41467_',
  '_41468_',
  '_41470_',
  '_41471_',
  '_41474_',
  '_41483_',
  '_41486_',
  '_41488_',
  '_41489_',
  '_41491_',
  '_41492_',
  '_41494_',
  '_41495_',
  '_41498_',
  '_41504_',
  '_41507_',
  '_41509_',
  '_41510_',
  '_41512_',
  '_41513_',
  '_41515_',
  '_41516_',
  '_41518_',
  '_41519_',
  '_41521_',
  '_41525_',
  '_41528_',
  '_41529_',
  '_41531_',
  '_41538_',
  '_41540_',
  '_46049_',
  '_46051_',
  '_46053_',
  '_46054_',
  '_46060_',
  '_46061_',
  '_58114_',
  '_58115_',
  '_58116_',
  '_58122_',
  '_58123_',
  '_66170_',
  '_66171_',
  '_66172_',
  '_66178_',
  '_66180_',
  '_66181_',
  '_66182_',
  '_66183_',
  '_66184_',
  '_66190_',
  '_66192_',
  '_66193_',
  '_66194_',
  '_66195_',
  '_66196_',
  '_66202_',
  '_66204_',
  '_66205_',
  '_66206_',
  '_66207_',
  '_66208_',
  '_66214_',
  '_66216_',
  '_66217_',
  '_66218_',
  '_66219_',
  '_66220_',
  '_66226_',
  '_66228_',
  '_66229_',
  '_66230_',
  '_66231_',
  '_66232_',
  '_66238_',
  '_66240_',
  '_66241_',
  '_66242_',
  '_66243_',
  'hold14005',
  'hold14438',
  'hold14661',
  'hold14680',
  'hold8466',
  'hold8467',
  'rebuffer4702',
  'rebuffer4706',
  'rebuffer4713',
  'rebuffer4732',
  'rebuffer4733',
  'rebuffer4741',
  'rebuffer4742',
  'rebuffer4744',
  'rebuffer4746',
  'rebuffer4751',
  'rebuffer4752',
  'rebuffer4768',
  'rebuffer4770',
  'rebuffer4774',
  'rebuffer4784',
  'rebuffer4789',
  'rebuffer4797',
  'rebuffer4798',
  'rebuffer4800',
  'rebuffer5440',
  'rebuffer5771',
  'rebuffer6558',
  'rebuffer6559',
  'rebuffer6560',
  'rebuffer6561',
  'rebuffer6562',
  'remap6788',
  'remap6789',
  'remap6790',
  'remap6791',
  'remap6792',
  'remap6824',
  'remap6825',
  'remap6827',
  'remap6828',
  'remap6829',
  'remap6830',
  'remap6831',
  'remap6844',
  'remap6855',
  'remap6856',
  'remap6859',
  'remap6860',
  'remap6863',
  'remap6908',
  'remap6909',
  'remap6910',
  'remap7411',
  'remap7412',
  'remap7430',
  'remap7431',
  'remap7432',
  'remap7433',
  'remap7434',
  'remap7441',
  'remap7442',
  'remap7475',
  'remap7476',
  'remap7477',
  'remap7478',
  'remap7479',
  'remap7480',
  'remap7481',
  'remap7482',
  'remap7483',
  'remap7487',
  'remap7631',
  'remap7634',
  'remap7635',
  'remap7636',
  'remap7637',
  'remap7642',
  'remap7643',
  '_38705_',
  '_38982_',
  '_39765_',
  '_40569_',
  '_41873_',
  '_42339_',
  '_42453_',
  '_43032_',
  '_43034_',
  '_43037_',
  '_43042_',
  '_43043_',
  '_43067_',
  '_43088_',
  '_43114_',
  '_43115_',
  '_43116_',
  '_43129_',
  '_43135_',
  '_43137_',
  '_43140_',
  '_43177_',
  '_43184_',
  '_43187_',
  '_43199_',
  '_43201_',
  '_44611_',
  '_44754_',
  '_44770_',
  '_44771_',
  '_44784_',
  '_44815_',
  '_44819_',
  '_44824_',
  '_44825_',
  '_44829_',
  '_44857_',
  '_44866_',
  '_44976_',
  '_44980_',
  '_44981_',
  '_44987_',
  '_44988_',
  '_44998_',
  '_44999_',
  '_45002_',
  '_45003_',
  '_45004_',
  '_45005_',
  '_45093_',
  '_45110_',
  '_45111_',
  '_45115_',
  '_45128_',
  '_45131_',
  '_45207_',
  '_45210_',
  '_45232_',
  '_45247_',
  '_45317_',
  '_45319_',
  '_45320_',
  '_45324_',
  '_45346_',
  '_45347_',
  '_45413_',
  '_45414_',
  '_45423_',
  '_45432_',
  '_45433_',
  '_45509_',
  '_45510_',
  '_45519_',
  '_45583_',
  '_45598_',
  '_45601_',
  '_45602_',
  '_45609_',
  '_45610_',
  '_45681_',
  '_45687_',
  '_45712_',
  '_45791_',
  '_45867_',
  '_45868_',
  '_45884_',
  '_45957_',
  '_45986_',
  '_47107_',
  '_47108_',
  '_47109_',
  '_47111_',
  '_47122_',
  '_47124_',
  '_47146_',
  '_47157_',
  '_47180_',
  '_47185_',
  '_47192_',
  '_47195_',
  '_47198_',
  '_47199_',
  '_47200_',
  '_47201_',
  '_47205_',
  '_47209_',
  '_47230_',
  '_47234_',
  '_47248_',
  '_47264_',
  '_47265_',
  '_47309_',
  '_47315_',
  '_48254_',
  '_48522_',
  '_49742_',
  '_49757_',
  '_49876_',
  '_50060_',
  '_54853_',
  '_56689_',
  '_56709_',
  '_56736_',
  '_59959_',
  '_59964_',
  '_60023_',
  '_60083_',
  '_61876_',
  '_62838_',
  '_63486_',
  '_63487_',
  '_63500_',
  '_63528_',
  '_63967_',
  '_64376_',
  '_64382_',
  '_64393_',
  '_64429_',
  '_64506_',
  '_64507_',
  '_64714_',
  '_64984_',
  '_65005_',
  '_65028_',
  '_65030_',
  '_65159_',
  '_65161_',
  '_65188_',
  '_65208_',
  '_65231_',
  '_65308_',
  '_65754_',
  '_65759_',
  '_66037_',
  'hold10282',
  'hold10284',
  'hold10336',
  'hold10352',
  'hold10366',
  'hold10367',
  'hold10491',
  'hold10543',
  'hold10645',
  'hold10671',
  'hold10947',
  'hold10962',
  'hold11006',
  'hold11098',
  'hold11202',
  'hold11205',
  'hold11212',
  'hold11411',
  'hold11421',
  'hold11447',
  'hold11486',
  'hold11492',
  'hold11494',
  'hold11543',
  'hold11578',
  'hold11684',
  'hold11696',
  'hold11699',
  'hold11700',
  'hold11875',
  'hold11883',
  'hold11892',
  'hold11929',
  'hold11979',
  'hold12004',
  'hold12060',
  'hold12083',
  'hold12089',
  'hold12209',
  'hold12210',
  'hold12216',
  'hold12242',
  'hold12256',
  'hold12305',
  'hold12346',
  'hold12449',
  'hold12531',
  'hold12537',
  'hold12550',
  'hold12580',
  'hold12615',
  'hold12670',
  'hold12750',
  'hold12768',
  'hold12781',
  'hold12838',
  'hold12893',
  'hold12907',
  'hold12944',
  'hold12986',
  'hold13012',
  'hold13013',
  'hold13105',
  'hold13113',
  'hold13142',
  'hold13186',
  'hold13239',
  'hold13253',
  'hold13275',
  'hold13341',
  'hold13367',
  'hold13505',
  'hold14593',
  'hold14619',
  'hold8463',
  'input401',
  'load_slew5866',
  'load_slew5876',
  'load_slew5878',
  'load_slew5882',
  'load_slew5886',
  'load_slew5887',
  'output601',
  'output611',
  'output620',
  'rebuffer1420',
  'rebuffer1526',
  'rebuffer1535',
  'rebuffer2304',
  'rebuffer2344',
  'rebuffer2364',
  'rebuffer2391',
  'rebuffer2487',
  'rebuffer2531',
  'rebuffer2634',
  'rebuffer2736',
  'rebuffer2765',
  'rebuffer2782',
  'rebuffer2783',
  'rebuffer2784',
  'rebuffer2805',
  'rebuffer2806',
  'rebuffer2853',
  'rebuffer2858',
  'rebuffer2901',
  'rebuffer2921',
  'rebuffer3028',
  'rebuffer3051',
  'rebuffer3061',
  'rebuffer3064',
  'rebuffer3113',
  'rebuffer3150',
  'rebuffer3166',
  'rebuffer3218',
  'rebuffer3242',
  'rebuffer3380',
  'rebuffer3686',
  'rebuffer3690',
  'rebuffer3708',
  'rebuffer3712',
  'rebuffer4140',
  'rebuffer4164',
  'rebuffer4407',
  'rebuffer4568',
  'rebuffer4667',
  'rebuffer4683',
  'rebuffer4853',
  'rebuffer4976',
  'rebuffer4981',
  'rebuffer4987',
  'rebuffer4989',
  'rebuffer4997',
  'rebuffer5000',
  'rebuffer5007',
  'rebuffer5013',
  'rebuffer5030',
  'rebuffer5037',
  'rebuffer5038',
  'rebuffer5042',
  'rebuffer5191',
  'rebuffer5192',
  'rebuffer5276',
  'rebuffer5333',
  'rebuffer5347',
  'rebuffer5364',
  'rebuffer5371',
  'rebuffer5389',
  'rebuffer5393',
  'rebuffer5399',
  'rebuffer5401',
  'rebuffer5450',
  'rebuffer5458',
  'rebuffer5462',
  'rebuffer5479',
  'rebuffer5483',
  'rebuffer5534',
  'rebuffer5540',
  'rebuffer5545',
  'rebuffer5600',
  'rebuffer5643',
  'rebuffer5670',
  'rebuffer5794',
  'rebuffer5798',
  'rebuffer5820',
  'rebuffer5946',
  'rebuffer5947',
  'rebuffer5948',
  'rebuffer5949',
  'rebuffer5950',
  'rebuffer5951',
  'rebuffer6239',
  'rebuffer6249',
  'rebuffer6251',
  'rebuffer6325',
  'rebuffer6326',
  'rebuffer6338',
  'rebuffer6341',
  'rebuffer6345',
  'rebuffer6347',
  'rebuffer6350',
  'rebuffer6352',
  'rebuffer6355',
  'rebuffer6356',
  'rebuffer6357',
  'rebuffer6367',
  'rebuffer6370',
  'rebuffer6372',
  'rebuffer6376',
  'rebuffer6409',
  'rebuffer6413',
  'rebuffer6414',
  'rebuffer6423',
  'rebuffer6425',
  'rebuffer6428',
  'rebuffer6432',
  'rebuffer6453',
  'rebuffer6454',
  'rebuffer6457',
  'rebuffer6536',
  'rebuffer6541',
  'rebuffer6542',
  'rebuffer6563',
  'rebuffer6607',
  'rebuffer6737',
  'rebuffer679',
  'rebuffer7777',
  'rebuffer781',
  'rebuffer7859',
  'rebuffer7868',
  'rebuffer7912',
  'rebuffer7915',
  'rebuffer7954',
  'rebuffer7989',
  'rebuffer7995',
  'rebuffer8002',
  'rebuffer8012',
  'rebuffer805',
  'rebuffer8050',
  'rebuffer8445',
  'remap6787',
  'remap7546',
  'remap7667',
  'u_cache_state.dirty\[248\]$_SDFFE_PP0P_',
  'u_cache_state.dirty\[282\]$_SDFFE_PP0P_',
  'u_cache_state.dirty\[286\]$_SDFFE_PP0P_',
  'u_held_updates.g_entry\[0\].stored_codeword\[15\]$_DFF_P_',
  'u_held_updates.g_entry\[1\].stored_codeword\[22\]$_DFF_P_',
  'u_held_updates.g_entry\[1\].stored_codeword\[3\]$_DFF_P_',
  'u_held_updates.g_entry\[1\].stored_codeword\[6\]$_DFF_P_',
  'u_held_updates.g_entry\[2\].stored_codeword\[13\]$_DFF_P_',
  'u_held_updates.g_entry\[2\].stored_codeword\[14\]$_DFF_P_',
  'u_held_updates.g_entry\[2\].stored_codeword\[15\]$_DFF_P_',
  'u_held_updates.g_entry\[2\].stored_codeword\[16\]$_DFF_P_',
  'u_held_updates.g_entry\[3\].stored_codeword\[10\]$_DFF_P_',
  'u_held_updates.g_entry\[3\].stored_codeword\[14\]$_DFF_P_',
  'u_held_updates.g_entry\[3\].stored_codeword\[20\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[13\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[14\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[15\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[1\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[2\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[31\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[3\]$_DFF_P_',
  'u_held_updates.g_entry\[4\].stored_codeword\[9\]$_DFF_P_',
  'u_held_updates.g_entry\[5\].stored_codeword\[1\]$_DFF_P_',
  'u_held_updates.g_entry\[5\].stored_codeword\[2\]$_DFF_P_',
  'u_held_updates.g_entry\[5\].stored_codeword\[9\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[13\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[15\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[19\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[21\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[27\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[30\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[6\]$_DFF_P_',
  'u_held_updates.g_entry\[6\].stored_codeword\[9\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[0\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[12\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[15\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[27\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[31\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[3\]$_DFF_P_',
  'u_held_updates.g_entry\[7\].stored_codeword\[6\]$_DFF_P_',
  'u_map_in.g_entry\[0\].stored\[44\]$_DFF_P_',
  'u_map_out.queue\[119\]$_DFFE_PP_',
  'u_map_out.queue\[128\]$_DFFE_PP_',
  'u_map_out.queue\[137\]$_DFFE_PP_',
  'u_map_out.queue\[194\]$_DFFE_PP_',
  'u_map_out.queue\[203\]$_DFFE_PP_',
  'u_map_out.queue\[212\]$_DFFE_PP_',
  'u_map_out.queue\[213\]$_DFFE_PP_',
  'u_map_out.queue\[274\]$_DFFE_PP_',
  'u_map_out.queue\[282\]$_DFFE_PP_',
  'u_map_out.queue\[365\]$_DFFE_PP_',
  'u_map_out.queue\[422\]$_DFFE_PP_',
  'u_map_out.queue\[443\]$_DFFE_PP_',
  'u_map_out.queue\[497\]$_DFFE_PP_',
  'u_map_out.queue\[499\]$_DFFE_PP_',
  'u_map_out.queue\[502\]$_DFFE_PP_',
  'u_map_out.queue\[508\]$_DFFE_PP_',
  'u_map_out.queue\[52\]$_DFFE_PP_',
  'u_map_out.queue\[574\]$_DFFE_PP_',
  'u_map_out.queue\[575\]$_DFFE_PP_',
  'u_map_out.queue\[586\]$_DFFE_PP_',
  'u_map_out.queue\[592\]$_DFFE_PP_',
  'u_map_out.queue\[650\]$_DFFE_PP_',
  'u_map_out.queue\[671\]$_DFFE_PP_',
  'u_map_out.queue\[806\]$_DFFE_PP_',
  'u_map_out.queue\[820\]$_DFFE_PP_',
  'u_map_out.queue\[877\]$_DFFE_PP_',
  'u_miss_slots.slot_state\[19\]$_SDFF_PP0_',
]
reason = "the ECO changes logic only: its new registers join the frozen clock tree at its leaves, it removes 336 cells, and its legalization and repair moved 444 frozen standard cells beside new cells by up to 9.99 um; every macro and every other cell keeps its place"
