# Written by scripts/hold_recovery_config.py from the hold-buffer recovery
# stage's lists (make hold-recovery-config). Regenerate, do not edit.

# The removed hold buffers are the only start cells that may be missing.
[frozen]
except = [
  "eco_hold_316403",
  "eco_hold_516405",
  "eco_hold_716407",
  "eco_hold_916409",
  "eco_hold_1116411",
  "eco_hold_1616416",
  "eco_hold_1716417",
  "eco_hold_1816418",
  "eco_hold_1916419",
  "eco_hold_2016420",
  "eco_hold_2116421",
  "eco_hold_2216422",
  "eco_hold_2316423",
  "eco_hold_2416424",
  "eco_hold_2516425",
  "eco_hold_2616426",
  "eco_hold_2716427",
  "eco_hold_2816428",
  "eco_hold_2916429",
  "eco_hold_3016430",
  "eco_hold_3116431",
  "eco_hold_3216432",
  "eco_hold_3316433",
  "eco_hold_3516435",
  "eco_hold_3616436",
  "eco_hold_3716437",
  "eco_hold_3816438",
  "eco_hold_3916439",
  "eco_hold_4016440",
  "eco_hold_4116441",
  "eco_hold_4216442",
  "eco_hold_4316443",
  "eco_hold_4416444",
  "eco_hold_4516445",
  "eco_hold_4616446",
  "eco_hold_4716447",
  "hold13773",
  "hold13774",
  "hold13777",
  "hold13778",
  "hold13779",
  "hold13781",
  "hold13783",
  "hold13785",
  "hold13788",
  "hold13789",
  "hold13791",
  "hold13793",
  "hold13795",
  "hold13797",
  "hold13799",
  "hold13800",
  "hold13804",
  "hold13805",
  "hold13806",
  "hold13807",
  "hold13808",
  "hold13809",
  "hold13810",
  "hold13811",
  "hold13812",
  "hold13813",
  "hold13815",
  "hold13817",
  "hold13819",
  "hold13821",
  "hold13823",
  "hold13825",
  "hold13827",
  "hold13829",
  "hold13831",
  "hold13833",
  "hold13835",
  "hold13837",
  "hold13839",
  "hold13840",
  "hold13841",
  "hold13843",
  "hold13845",
  "hold13847",
  "hold13849",
  "hold13851",
  "hold13853",
  "hold13855",
  "hold13857",
  "hold13858",
  "hold13859",
  "hold13860",
  "hold13861",
  "hold13862",
  "hold13863",
  "hold13865",
  "hold13867",
  "hold13868",
  "hold13869",
  "hold13871",
  "hold13873",
  "hold13875",
  "hold13877",
  "hold13879",
  "hold13881",
  "hold13883",
  "hold13884",
  "hold13885",
  "hold13886",
  "hold13887",
  "hold13889",
  "hold13890",
  "hold13891",
  "hold13892",
  "hold13893",
  "hold13894",
  "hold13895",
  "hold13897",
  "hold13898",
  "hold13899",
  "hold13901",
  "hold13903",
  "hold13904",
  "hold13905",
  "hold13906",
  "hold13907",
  "hold13909",
  "hold13911",
  "hold13915",
  "hold13918",
  "hold13922",
  "hold13924",
  "hold13926",
  "hold13928",
  "hold13930",
  "hold13932",
  "hold13934",
  "hold13936",
  "hold13938",
  "hold13940",
  "hold13942",
  "hold13944",
  "hold13946",
  "hold13948",
  "hold13950",
  "hold13951",
  "hold13952",
  "hold13954",
  "hold13956",
  "hold13958",
  "hold13960",
  "hold13962",
  "hold13963",
  "hold13964",
  "hold13965",
  "hold13966",
  "hold13968",
  "hold13969",
  "hold13971",
  "hold13973",
  "hold13975",
  "hold13977",
  "hold13978",
  "hold13979",
  "hold13980",
  "hold13981",
  "hold13982",
  "hold13983",
  "hold13984",
  "hold13985",
  "hold13986",
  "hold13988",
  "hold13989",
  "hold13990",
  "hold13991",
  "hold13992",
  "hold13993",
  "hold13994",
  "hold13995",
  "hold13996",
  "hold13997",
  "hold13998",
  "hold13999",
  "hold14000",
  "hold14001",
  "hold14002",
  "hold14003",
  "hold14004",
  "hold14005",
  "hold14013",
  "hold14015",
  "hold14017",
  "hold14018",
  "hold14021",
  "hold14022",
  "hold14023",
  "hold14027",
  "hold14031",
  "hold14042",
  "hold14055",
  "hold14065",
  "hold14072",
  "hold14073",
  "hold14074",
  "hold14075",
  "hold14078",
  "hold14079",
  "hold14081",
  "hold14082",
  "hold14083",
  "hold14086",
  "hold14087",
  "hold14088",
  "hold14089",
  "hold14090",
  "hold14091",
  "hold14093",
  "hold14094",
  "hold14095",
  "hold14096",
  "hold14098",
  "hold14099",
  "hold14100",
  "hold14101",
  "hold14108",
  "hold14109",
  "hold14110",
  "hold14111",
  "hold14115",
  "hold14116",
  "hold14119",
  "hold14120",
  "hold14122",
  "hold14123",
  "hold14124",
  "hold14126",
  "hold14127",
  "hold14129",
  "hold14130",
  "hold14132",
  "hold14133",
  "hold14135",
  "hold14136",
  "hold14138",
  "hold14139",
  "hold14141",
  "hold14142",
  "hold14147",
  "hold14148",
  "hold14149",
  "hold14150",
  "hold14151",
  "hold14153",
  "hold14154",
  "hold14155",
  "hold14156",
  "hold14158",
  "hold14159",
  "hold14161",
  "hold14163",
  "hold14164",
  "hold14165",
  "hold14166",
  "hold14167",
  "hold14170",
  "hold14171",
  "hold14173",
  "hold14175",
  "hold14178",
  "hold14179",
  "hold14182",
  "hold14183",
  "hold14186",
  "hold14187",
  "hold14188",
  "hold14189",
  "hold14191",
  "hold14192",
  "hold14193",
  "hold14195",
  "hold14197",
  "hold14198",
  "hold14199",
  "hold14200",
  "hold14201",
  "hold14202",
  "hold14203",
  "hold14204",
  "hold14205",
  "hold14206",
  "hold14207",
  "hold14208",
  "hold14209",
  "hold14210",
  "hold14211",
  "hold14212",
  "hold14214",
  "hold14216",
  "hold14218",
  "hold14219",
  "hold14220",
  "hold14221",
  "hold14222",
  "hold14223",
  "hold14224",
  "hold14226",
  "hold14228",
  "hold14229",
  "hold14230",
  "hold14231",
  "hold14232",
  "hold14233",
  "hold14234",
  "hold14235",
  "hold14236",
  "hold14238",
  "hold14239",
  "hold14240",
  "hold14241",
  "hold14244",
  "hold14245",
  "hold14247",
  "hold14248",
  "hold14250",
  "hold14252",
  "hold14253",
  "hold14254",
  "hold14255",
  "hold14257",
  "hold14258",
  "hold14259",
  "hold14260",
  "hold14261",
  "hold14263",
  "hold14264",
  "hold14265",
  "hold14266",
  "hold14267",
  "hold14268",
  "hold14269",
  "hold14270",
  "hold14271",
  "hold14272",
  "hold14273",
  "hold14274",
  "hold14275",
  "hold14276",
  "hold14277",
  "hold14278",
  "hold14280",
  "hold14281",
  "hold14282",
  "hold14283",
  "hold14285",
  "hold14286",
  "hold14287",
  "hold14288",
  "hold14289",
  "hold14290",
  "hold14291",
  "hold14292",
  "hold14293",
  "hold14294",
  "hold14295",
  "hold14296",
  "hold14297",
  "hold14298",
  "hold14299",
  "hold14300",
  "hold14302",
  "hold14303",
  "hold14304",
  "hold14306",
  "hold14307",
  "hold14308",
  "hold14309",
  "hold14311",
  "hold14312",
  "hold14313",
  "hold14314",
  "hold14315",
  "hold14316",
  "hold14318",
  "hold14319",
  "hold14320",
  "hold14321",
  "hold14322",
  "hold14323",
  "hold14324",
  "hold14325",
  "hold14326",
  "hold14327",
  "hold14328",
  "hold14329",
  "hold14331",
  "hold14332",
  "hold14333",
  "hold14334",
  "hold14335",
  "hold14336",
  "hold14337",
  "hold14339",
  "hold14340",
  "hold14341",
  "hold14342",
  "hold14343",
  "hold14345",
  "hold14346",
  "hold14347",
  "hold14348",
  "hold14349",
  "hold14350",
  "hold14351",
  "hold14352",
  "hold14353",
  "hold14354",
  "hold14355",
  "hold14356",
  "hold14357",
  "hold14358",
  "hold14359",
  "hold14362",
  "hold14366",
  "hold14367",
  "hold14370",
  "hold14371",
  "hold14372",
  "hold14375",
  "hold14376",
  "hold14377",
  "hold14380",
  "hold14381",
  "hold14382",
  "hold14385",
  "hold14386",
  "hold14387",
  "hold14391",
  "hold14392",
  "hold14396",
  "hold14397",
  "hold14401",
  "hold14402",
  "hold14406",
  "hold14407",
  "hold14410",
  "hold14411",
  "hold14412",
  "hold14415",
  "hold14416",
  "hold14417",
  "hold14420",
  "hold14421",
  "hold14422",
  "hold14425",
  "hold14426",
  "hold14427",
  "hold14430",
  "hold14431",
  "hold14432",
  "hold14435",
  "hold14436",
  "hold14437",
  "hold14441",
  "hold14444",
  "hold14445",
  "hold14448",
  "hold14449",
  "hold14450",
  "hold14453",
  "hold14454",
  "hold14458",
  "hold14460",
  "hold14461",
  "hold14462",
  "hold14464",
  "hold14465",
  "hold14466",
  "hold14469",
  "hold14470",
  "hold14471",
  "hold14473",
  "hold14474",
  "hold14481",
  "hold14482",
  "hold14485",
  "hold14486",
  "hold14490",
  "hold14492",
  "hold14493",
  "hold14496",
  "hold14497",
  "hold14500",
  "hold14501",
  "hold14504",
  "hold14505",
  "hold14508",
  "hold14509",
  "hold14512",
  "hold14513",
  "hold14516",
  "hold14517",
  "hold14520",
  "hold14523",
  "hold14524",
  "hold14527",
  "hold14528",
  "hold14531",
  "hold14532",
  "hold14535",
  "hold14536",
  "hold14539",
  "hold14542",
  "hold14545",
  "hold14547",
  "hold14548",
  "hold14552",
  "hold14553",
  "hold14556",
  "hold14559",
  "hold14562",
  "hold14564",
  "hold14565",
  "hold14566",
  "hold14567",
  "hold14569",
  "hold14570",
  "hold14572",
  "hold14573",
  "hold14576",
  "hold14579",
  "hold14582",
  "hold14584",
  "hold14585",
  "hold14587",
  "hold14588",
  "hold14589",
  "hold14591",
  "hold14594",
  "hold14597",
  "hold14600",
  "hold14602",
  "hold14603",
  "hold14606",
  "hold14609",
  "hold14612",
  "hold14615",
  "hold14618",
  "hold14621",
  "hold14623",
  "hold14624",
  "hold14626",
  "hold14627",
  "hold14630",
  "hold14633",
  "hold14635",
  "hold14636",
  "hold14639",
  "hold14642",
  "hold14645",
  "hold14646",
  "hold14648",
  "hold14651",
  "hold14652",
  "hold14653",
  "hold14654",
  "hold14657",
  "hold14660",
  "hold14662",
  "hold14663",
  "hold14666",
  "hold14668",
  "hold14669",
  "hold14671",
  "hold14672",
  "hold14675",
  "hold14676",
  "hold14678",
  "hold14679",
  "hold14681",
  "hold14682",
  "hold14683",
  "hold14686",
  "hold14687",
  "hold14690",
  "hold14691",
  "hold14694",
  "hold14695",
  "hold14698",
  "hold14699",
  "hold14702",
  "hold14703",
  "hold14705",
  "hold14706",
  "hold14707",
  "hold14709",
  "hold14710",
  "hold14711",
  "hold14714",
  "hold14715",
  "hold14717",
  "hold14718",
  "hold14721",
  "hold14722",
  "hold14724",
  "hold14725",
  "hold14726",
  "hold14728",
  "hold14729",
  "hold14731",
  "hold14732",
  "hold14733",
  "hold14736",
  "hold14737",
  "hold14740",
  "hold14741",
  "hold14744",
  "hold14745",
  "hold14748",
  "hold14749",
  "hold14751",
  "hold14752",
  "hold14753",
  "hold14756",
  "hold14757",
  "hold14759",
  "hold14760",
  "hold14761",
  "hold14764",
  "hold14766",
  "hold14767",
  "hold14769",
  "hold14770",
  "hold14772",
  "hold14773",
  "hold14775",
  "hold14776",
  "hold14778",
  "hold14779",
  "hold14781",
  "hold14782",
  "hold14784",
  "hold14785",
  "hold14786",
  "hold14787",
  "hold14789",
  "hold14790",
  "hold14792",
  "hold14793",
  "hold14796",
  "hold14797",
  "hold14798",
  "hold14799",
  "hold14800",
  "hold14802",
  "hold14803",
  "hold14804",
  "hold14806",
  "hold14807",
  "hold14808",
  "hold14809",
  "hold14811",
  "hold14813",
  "hold14815",
  "hold14817",
  "hold14819",
  "hold14821",
  "hold14822",
  "hold14823",
  "hold14824",
  "hold14825",
  "hold14826",
  "hold14827",
  "hold14829",
  "hold14831",
  "hold14832",
  "hold14833",
  "hold14834",
  "hold14835",
  "hold14836",
  "hold14840",
  "hold14841",
  "hold14842",
  "hold14844",
  "hold14845",
  "hold14849",
  "hold14850",
  "hold14851",
  "hold14852",
  "hold14853",
  "hold14854",
  "hold14857",
  "hold14861",
  "hold14864",
  "hold14866",
  "hold14869",
  "hold14873",
  "hold14876",
  "hold14877",
  "hold14878",
  "hold14880",
  "hold14882",
  "hold14887",
  "hold14892",
  "hold14893",
  "hold14896",
  "hold14898",
  "hold14899",
  "hold14901",
  "hold14902",
  "hold14904",
  "hold14905",
  "hold14907",
  "hold14908",
  "hold14909",
  "hold14910",
  "hold14911",
  "hold14912",
  "hold14914",
  "hold14915",
  "hold14916",
  "hold14917",
  "hold14918",
  "hold14919",
  "hold14920",
  "hold14921",
  "hold14922",
  "hold14923",
  "hold14924",
  "hold14925",
  "hold14928",
  "hold14930",
  "hold14931",
  "hold14932",
  "hold14934",
  "hold14936",
  "hold14938",
  "hold14940",
  "hold14942",
  "hold14944",
  "hold14946",
  "hold14947",
  "hold14948",
  "hold14950",
  "hold14952",
  "hold14954",
  "hold14956",
  "hold14958",
  "hold14960",
  "hold14962",
  "hold14964",
  "hold14966",
  "hold14968",
  "hold14970",
  "hold14972",
  "hold14974",
  "hold14976",
  "hold14978",
  "hold14980",
  "hold14982",
  "hold14984",
  "hold14985",
  "hold14986",
  "hold14988",
  "hold14990",
  "hold14992",
  "hold14994",
  "hold14996",
  "hold14998",
  "hold15000",
  "hold15002",
  "hold15004",
  "hold15006",
  "hold15008",
  "hold15010",
  "hold15012",
  "hold15014",
  "hold15016",
  "hold15018",
  "hold15020",
  "hold15022",
  "hold15024",
  "hold15026",
  "hold15028",
  "hold15030",
  "hold15032",
  "hold15034",
  "hold15036",
  "hold15038",
  "hold15040",
  "hold15042",
  "hold15044",
  "hold15046",
  "hold15048",
  "hold15050",
  "hold15052",
  "hold15054",
  "hold15056",
  "hold15058",
  "hold15060",
  "hold15062",
  "hold15064",
  "hold15066",
  "hold15068",
  "hold15070",
  "hold15072",
  "hold15073",
  "hold15074",
  "hold15076",
  "hold15078",
  "hold15080",
  "hold15082",
  "hold15084",
  "hold15086",
  "hold15088",
  "hold15090",
  "hold15092",
  "hold15093",
  "hold15094",
  "hold15096",
  "hold15098",
  "hold15100",
  "hold15102",
  "hold15104",
  "hold15106",
  "hold15108",
  "hold15109",
  "hold15110",
  "hold15112",
  "hold15114",
  "hold15115",
  "hold15116",
  "hold15118",
  "hold15120",
  "hold15122",
  "hold15124",
  "hold15125",
  "hold15126",
  "hold15127",
  "hold15128",
  "hold15130",
  "hold15132",
  "hold15134",
  "hold15135",
  "hold15136",
  "hold15137",
  "hold15138",
  "hold15139",
  "hold15140",
  "hold15142",
  "hold15143",
  "hold15144",
  "hold15146",
  "hold15148",
  "hold15149",
  "hold15150",
  "hold15151",
  "hold15152",
  "hold15154",
  "hold15156",
  "hold15158",
  "hold15160",
  "hold15161",
  "hold15162",
  "hold15164",
  "hold15165",
  "hold15166",
  "hold15167",
  "hold15168",
  "hold15170",
  "hold15171",
  "hold15172",
  "hold15173",
  "hold15174",
  "hold15175",
  "hold15176",
  "hold15177",
  "hold15178",
  "hold15179",
  "hold15180",
  "hold15181",
  "hold15182",
  "hold15183",
  "hold15184",
  "hold15185",
  "hold15186",
  "hold15187",
  "hold15188",
  "hold15189",
  "hold15190",
  "hold15191",
  "hold15192",
  "hold15193",
  "hold15194",
  "hold15195",
  "hold15196",
  "hold15197",
  "hold15198",
  "hold15199",
  "hold15200",
  "hold15201",
  "hold15202",
  "hold15203",
  "hold15204",
  "hold15205",
  "hold15206",
  "hold15207",
  "hold15208",
  "hold15209",
  "hold15210",
  "hold15211",
  "hold15212",
  "hold15213",
  "hold15214",
  "hold15215",
  "hold15216",
  "hold15217",
  "hold15218",
  "hold15219",
  "hold15220",
  "hold15221",
  "hold15222",
  "hold15223",
  "hold15224",
  "hold15225",
  "hold15226",
  "hold15227",
  "hold15228",
  "hold15229",
  "hold15230",
  "hold15231",
  "hold15232",
  "hold15233",
  "hold15234",
  "hold15236",
  "hold15237",
  "hold15238",
  "hold15239",
  "hold15240",
  "hold15241",
  "hold15242",
  "hold15243",
  "hold15244",
  "hold15245",
  "hold15246",
  "hold15247",
  "hold15248",
  "hold15249",
  "hold15250",
  "hold15251",
  "hold15252",
  "hold15253",
  "hold15254",
  "hold15255",
  "hold15256",
  "hold15257",
  "hold15258",
  "hold15259",
  "hold15260",
  "hold15261",
  "hold15262",
  "hold15263",
  "hold15264",
  "hold15265",
  "hold15266",
  "hold15267",
  "hold15268",
  "hold15269",
  "hold15270",
  "hold15271",
  "hold15272",
  "hold15273",
  "hold15274",
  "hold15275",
  "hold15276",
  "hold15277",
  "hold15278",
  "hold15279",
  "hold15280",
  "hold15281",
  "hold15282",
  "hold15284",
  "hold15285",
  "hold15286",
  "hold15287",
  "hold15288",
  "hold15289",
  "hold15290",
  "hold15291",
  "hold15292",
  "hold15293",
  "hold15294",
  "hold15295",
  "hold15296",
  "hold15297",
  "hold15298",
  "hold15299",
  "hold15300",
  "hold15301",
  "hold15302",
  "hold15303",
  "hold15305",
  "hold15306",
  "hold15307",
  "hold15308",
  "hold15309",
  "hold15310",
  "hold15311",
  "hold15313",
  "hold15314",
  "hold15315",
  "hold15316",
  "hold15317",
  "hold15318",
  "hold15319",
  "hold15321",
  "hold15322",
  "hold15323",
  "hold15324",
  "hold15325",
  "hold15326",
  "hold15327",
  "hold15328",
  "hold15329",
  "hold15330",
  "hold15331",
  "hold15333",
  "hold15334",
  "hold15335",
  "hold15336",
  "hold15337",
  "hold15338",
  "hold15339",
  "hold15341",
  "hold15343",
  "hold15344",
  "hold15345",
  "hold15346",
  "hold15347",
  "hold15348",
  "hold15349",
  "hold15350",
  "hold15351",
  "hold15352",
  "hold15354",
  "hold15356",
  "hold15357",
  "hold15358",
  "hold15359",
  "hold15360",
  "hold15361",
  "hold15362",
  "hold15363",
  "hold15364",
  "hold15365",
  "hold15366",
  "hold15367",
  "hold15368",
  "hold15369",
  "hold15371",
  "hold15373",
  "hold15374",
  "hold15375",
  "hold15376",
  "hold15377",
  "hold15378",
  "hold15379",
  "hold15380",
  "hold15381",
  "hold15382",
  "hold15383",
  "hold15384",
  "hold15385",
  "hold15387",
  "hold15388",
  "hold15389",
  "hold15390",
  "hold15391",
  "hold15392",
  "hold15393",
  "hold15394",
  "hold15396",
  "hold15397",
  "hold15398",
  "hold15399",
  "hold15400",
  "hold15401",
  "hold15402",
  "hold15403",
  "hold15404",
  "hold15405",
  "hold15406",
  "hold15407",
  "hold15408",
  "hold15409",
  "hold15410",
  "hold15411",
  "hold15412",
  "hold15413",
  "hold15414",
  "hold15415",
  "hold15416",
  "hold15417",
  "hold15418",
  "hold15419",
  "hold15420",
  "hold15421",
  "hold15422",
  "hold15423",
  "hold15424",
  "hold15425",
  "hold15426",
  "hold15427",
  "hold15428",
  "hold15429",
  "hold15430",
  "hold15431",
  "hold15432",
  "hold15433",
  "hold15434",
  "hold15435",
  "hold15436",
  "hold15437",
  "hold15438",
  "hold15439",
  "hold15440",
  "hold15441",
  "hold15442",
  "hold15443",
  "hold15444",
  "hold15445",
  "hold15446",
  "hold15447",
  "hold15448",
  "hold15449",
  "hold15450",
  "hold15451",
  "hold15452",
  "hold15453",
  "hold15454",
  "hold15455",
  "hold15457",
  "hold15458",
  "hold15460",
  "hold15461",
  "hold15463",
  "hold15465",
  "hold15466",
  "hold15467",
  "hold15469",
  "hold15470",
  "hold15471",
  "hold15472",
  "hold15473",
  "hold15474",
  "hold15475",
  "hold15477",
  "hold15478",
  "hold15479",
  "hold15480",
  "hold15481",
  "hold15482",
  "hold15483",
  "hold15485",
  "hold15486",
  "hold15487",
  "hold15489",
  "hold15491",
  "hold15492",
  "hold15493",
  "hold15495",
  "hold15497",
  "hold15498",
  "hold15499",
  "hold15500",
  "hold15501",
  "hold15503",
  "hold15504",
  "hold15506",
  "hold15508",
  "hold15510",
  "hold15511",
  "hold15512",
  "hold15516",
  "hold15519",
  "hold15520",
  "hold15522",
  "hold15524",
  "hold15527",
  "hold15528",
  "hold15534",
  "hold15536",
  "hold15537",
  "hold15538",
  "hold15539",
  "hold15541",
  "hold15542",
  "hold15544",
  "hold15545",
  "hold15546",
  "hold15547",
  "hold15548",
  "hold15549",
  "hold15550",
  "hold15551",
  "hold15552",
  "hold15553",
  "hold15554",
  "hold15555",
  "hold15556",
  "hold15557",
  "hold15558",
  "hold15560",
  "hold15562",
  "hold15564",
  "hold15565",
  "hold15566",
  "hold15567",
  "hold15568",
  "hold15569",
  "hold15570",
  "hold15571",
  "hold15572",
  "hold15573",
  "hold15577",
  "hold15578",
  "hold15579",
  "hold15581",
  "hold15582",
  "hold15583",
  "hold15584",
  "hold15585",
  "hold15586",
  "hold15587",
  "hold15588",
  "hold15589",
  "hold15590",
  "hold15591",
  "hold15592",
  "hold15593",
  "hold15595",
  "hold15596",
  "hold15597",
  "hold15598",
  "hold15599",
  "hold15600",
  "hold15601",
  "hold15602",
  "hold15603",
  "hold15604",
  "hold15605",
  "hold15606",
  "hold15607",
  "hold15608",
  "hold15609",
  "hold15610",
  "hold15611",
  "hold15612",
  "hold15613",
  "hold15614",
  "hold15615",
  "hold15616",
  "hold15617",
  "hold15618",
  "hold15619",
  "hold15620",
  "hold15621",
  "hold15622",
  "hold15623",
  "hold15624",
  "hold15625",
  "hold15626",
  "hold15627",
  "hold15628",
  "hold15629",
  "hold15630",
  "hold15631",
  "hold15632",
  "hold15633",
  "hold15634",
  "hold15635",
  "hold15636",
  "hold15637",
  "hold15638",
  "hold15639",
  "hold15640",
  "hold15641",
  "hold15642",
  "hold15643",
  "hold15644",
  "hold15645",
  "hold15646",
  "hold15647",
  "hold15648",
  "hold15649",
  "hold15650",
  "hold15651",
  "hold15652",
  "hold15653",
  "hold15654",
  "hold15655",
  "hold15656",
  "hold15657",
  "hold15658",
  "hold15659",
  "hold15660",
  "hold15661",
  "hold15662",
  "hold15663",
  "hold15664",
  "hold15665",
  "hold15666",
  "hold15667",
  "hold15668",
  "hold15669",
  "hold15670",
  "hold15671",
  "hold15672",
  "hold15673",
  "hold15674",
  "hold15675",
  "hold15676",
  "hold15678",
  "hold15679",
  "hold15680",
  "hold15681",
  "hold15682",
  "hold15683",
  "hold15684",
  "hold15685",
  "hold15686",
  "hold15687",
  "hold15688",
  "hold15690",
  "hold15691",
  "hold15694",
  "hold15695",
  "hold15696",
  "hold15697",
  "hold15698",
  "hold15700",
  "hold15702",
  "hold15703",
  "hold15704",
  "hold15706",
  "hold15707",
  "hold15708",
  "hold15709",
  "hold15710",
  "hold15713",
  "hold15714",
  "hold15715",
  "hold15716",
  "hold15717",
  "hold15718",
  "hold15719",
  "hold15720",
  "hold15721",
  "hold15722",
  "hold15723",
  "hold15724",
  "hold15725",
  "hold15726",
  "hold15727",
  "hold15728",
  "hold15729",
  "hold15730",
  "hold15732",
  "hold15733",
  "hold15734",
  "hold15735",
  "hold15736",
  "hold15737",
  "hold15738",
  "hold15739",
  "hold15741",
  "hold15742",
  "hold15744",
  "hold15745",
  "hold15746",
  "hold15749",
  "hold15750",
  "hold15751",
  "hold15752",
  "hold15753",
  "hold15754",
  "hold15755",
  "hold15756",
  "hold15757",
  "hold15758",
  "hold15760",
  "hold15761",
  "hold15762",
  "hold15763",
  "hold15764",
  "hold15766",
  "hold15767",
  "hold15768",
  "hold15769",
  "hold15770",
  "hold15771",
  "hold15772",
  "hold15773",
  "hold15774",
  "hold15775",
  "hold15776",
  "hold15777",
  "hold15778",
  "hold15779",
  "hold15781",
  "hold15782",
  "hold15783",
  "hold15784",
  "hold15785",
  "hold15786",
  "hold15788",
  "hold15789",
  "hold15790",
  "hold15791",
  "hold15792",
  "hold15795",
  "hold15798",
  "hold15799",
  "hold15800",
  "hold15801",
  "hold15802",
  "hold15803",
  "hold15804",
  "hold15805",
  "hold15806",
  "hold15807",
  "hold15808",
  "hold15809",
  "hold15810",
  "hold15811",
  "hold15812",
  "hold15813",
  "hold15814",
  "hold15815",
  "hold15816",
  "hold15817",
  "hold15818",
  "hold15819",
  "hold15820",
  "hold15821",
  "hold15822",
  "hold15823",
  "hold15824",
  "hold15825",
  "hold15826",
  "hold15827",
  "hold15828",
  "hold15829",
  "hold15830",
  "hold15831",
  "hold15832",
  "hold15833",
  "hold15834",
  "hold15835",
  "hold15836",
  "hold15837",
  "hold15838",
  "hold15839",
  "hold15840",
  "hold15841",
  "hold15842",
  "hold15843",
  "hold15844",
  "hold15845",
  "hold15846",
  "hold15847",
  "hold15848",
  "hold15849",
  "hold15850",
  "hold15851",
  "hold15852",
  "hold15853",
  "hold15854",
  "hold15855",
  "hold15856",
  "hold15857",
  "hold15858",
  "hold15859",
  "hold15860",
  "hold15861",
  "hold15862",
  "hold15863",
  "hold15864",
  "hold15865",
  "hold15866",
  "hold15867",
  "hold15868",
  "hold15869",
  "hold15870",
  "hold15871",
  "hold15872",
  "hold15873",
  "hold15874",
  "hold15875",
  "hold15877",
  "hold15878",
  "hold15879",
  "hold15880",
  "hold15881",
  "hold15882",
  "hold15883",
  "hold15884",
  "hold15885",
  "hold15886",
  "hold15887",
  "hold15888",
  "hold15889",
  "hold15890",
  "hold15891",
  "hold15892",
  "hold15893",
  "hold15894",
  "hold15895",
  "hold15896",
  "hold15897",
  "hold15898",
  "hold15899",
  "hold15900",
  "hold15901",
  "hold15902",
  "hold15903",
  "hold15904",
  "hold15905",
  "hold15906",
  "hold15907",
  "hold15908",
  "hold15909",
  "hold15910",
  "hold15911",
  "hold15912",
  "hold15913",
  "hold15914",
  "hold15915",
  "hold15916",
  "hold15917",
  "hold15918",
  "hold15919",
  "hold15920",
  "hold15921",
  "hold15922",
  "hold15923",
  "hold15924",
  "hold15925",
  "hold15926",
  "hold15927",
  "hold15928",
  "hold15929",
  "hold15930",
  "hold15931",
  "hold15932",
  "hold15933",
  "hold15934",
  "hold15935",
  "hold15936",
  "hold15937",
  "hold15938",
  "hold15939",
  "hold15940",
  "hold15941",
  "hold15942",
  "hold15943",
  "hold15944",
  "hold15945",
  "hold15946",
  "hold15947",
  "hold15948",
  "hold15949",
  "hold15950",
  "hold15951",
  "hold15952",
  "hold15953",
  "hold15954",
  "hold15955",
  "hold15956",
  "hold15957",
  "hold15958",
  "hold15959",
  "hold15960",
  "hold15961",
  "hold15962",
  "hold15963",
  "hold15964",
  "hold15965",
  "hold15966",
  "hold15967",
  "hold15968",
  "hold15969",
  "hold15970",
  "hold15971",
  "hold15972",
  "hold15973",
  "hold15974",
  "hold15975",
  "hold15976",
  "hold15977",
  "hold15978",
  "hold15979",
  "hold15980",
  "hold15981",
  "hold15982",
  "hold15983",
  "hold15984",
  "hold15985",
  "hold15986",
  "hold15987",
  "hold15988",
  "hold15989",
  "hold15990",
  "hold15991",
  "hold15992",
  "hold15993",
  "hold15994",
  "hold15995",
  "hold15996",
  "hold15997",
  "hold15998",
  "hold15999",
  "hold16000",
  "hold16001",
  "hold16002",
  "hold16003",
  "hold16004",
  "hold16005",
  "hold16006",
  "hold16007",
  "hold16008",
  "hold16009",
  "hold16010",
  "hold16011",
  "hold16012",
  "hold16013",
  "hold16014",
  "hold16015",
  "hold16016",
  "hold16017",
  "hold16018",
  "hold16019",
  "hold16020",
  "hold16021",
  "hold16022",
  "hold16023",
  "hold16024",
  "hold16025",
  "hold16026",
  "hold16027",
  "hold16028",
  "hold16029",
  "hold16030",
  "hold16031",
  "hold16032",
  "hold16033",
  "hold16034",
  "hold16035",
  "hold16036",
  "hold16037",
  "hold16038",
  "hold16039",
  "hold16040",
  "hold16041",
  "hold16042",
  "hold16043",
  "hold16044",
  "hold16045",
  "hold16046",
  "hold16047",
  "hold16048",
  "hold16049",
  "hold16050",
  "hold16051",
  "hold16052",
  "hold16053",
  "hold16054",
  "hold16055",
  "hold16056",
  "hold16057",
  "hold16058",
  "hold16059",
  "hold16060",
  "hold16061",
  "hold16062",
  "hold16063",
  "hold16064",
  "hold16065",
  "hold16066",
  "hold16067",
  "hold16068",
  "hold16069",
  "hold16070",
  "hold16071",
  "hold16072",
  "hold16073",
  "hold16074",
  "hold16075",
  "hold16076",
  "hold16077",
  "hold16078",
  "hold16079",
  "hold16080",
  "hold16081",
  "hold16082",
  "hold16083",
  "hold16084",
  "hold16085",
  "hold16086",
  "hold16087",
  "hold16088",
  "hold16089",
  "hold16090",
  "hold16091",
  "hold16092",
  "hold16093",
  "hold16094",
  "hold16095",
  "hold16096",
  "hold16097",
  "hold16098",
  "hold16099",
  "hold16100",
  "hold16101",
  "hold16102",
  "hold16103",
  "hold16104",
  "hold16105",
  "hold16106",
  "hold16107",
  "hold16108",
  "hold16109",
  "hold16110",
  "hold16111",
  "hold16112",
  "hold16113",
  "hold16114",
  "hold16116",
  "hold16117",
  "hold16118",
  "hold16119",
  "hold16121",
  "hold16122",
  "hold16123",
  "hold16124",
  "hold16125",
  "hold16126",
  "hold16127",
  "hold16128",
  "hold16129",
  "hold16130",
  "hold16131",
  "hold16133",
  "hold16134",
  "hold16135",
  "hold16136",
  "hold16137",
  "hold16138",
  "hold16139",
  "hold16140",
  "hold16141",
  "hold16142",
  "hold16143",
  "hold16144",
  "hold16145",
  "hold16146",
  "hold16147",
  "hold16148",
  "hold16149",
  "hold16150",
  "hold16151",
  "hold16152",
  "hold16153",
  "hold16154",
  "hold16155",
  "hold16156",
  "hold16157",
  "hold16159",
  "hold16161",
  "hold16162",
  "hold16163",
  "hold16164",
  "hold16165",
  "hold16166",
  "hold16167",
  "hold16168",
  "hold16169",
  "hold16170",
  "hold16171",
  "hold16172",
  "hold16173",
  "hold16174",
  "hold16176",
  "hold16177",
  "hold16178",
  "hold16179",
  "hold16180",
  "hold16181",
  "hold16182",
  "hold16183",
  "hold16185",
  "hold16186",
  "hold16187",
  "hold16188",
  "hold16189",
  "hold16190",
  "hold16191",
  "hold16192",
  "hold16193",
  "hold16194",
  "hold16195",
  "hold16196",
  "hold16197",
  "hold16198",
  "hold16199",
  "hold16200",
  "hold16201",
  "hold16202",
  "hold16203",
  "hold16303",
  "hold16304",
  "hold16305",
  "hold16307",
  "hold16310",
  "hold16311",
  "hold16312",
  "hold16313",
  "hold16314",
  "hold16315",
  "hold16316",
  "hold16317",
  "hold16318",
  "hold16319",
  "hold16320",
  "hold16321",
  "hold16322",
  "hold16323",
  "hold16324",
  "hold16325",
  "hold16326",
  "hold16327",
  "hold16328",
  "hold16329",
  "hold16330",
  "hold16331",
  "hold16332",
  "hold16333",
  "hold16334",
  "hold16335",
  "hold16336",
  "hold16337",
  "hold16338",
  "hold16339",
  "hold16340",
  "hold16341",
  "hold16342",
  "hold16343",
  "hold16344",
  "hold16345",
  "hold16346",
  "hold16347",
  "hold16348",
  "hold16349",
  "hold16350",
  "hold16351",
  "hold16352",
  "hold16353",
  "hold16354",
  "hold16355",
  "hold16356",
  "hold16357",
  "hold16358",
  "hold16359",
  "hold16360",
  "hold16361",
  "hold16362",
  "hold16363",
  "hold16364",
  "hold16365",
  "hold16366",
  "hold16367",
  "hold16368",
  "hold16369",
  "hold16370",
  "hold16371",
  "hold16372",
  "hold16373",
  "hold16374",
  "hold16375",
  "hold16376",
  "hold16377",
  "hold16378",
  "hold16379",
  "hold16380",
]

# At most what the stage changed: the removed buffers, the fillers in the
# freed sites, and the nets whose wires differ from the start's DEF (the
# joined nets, the nets that went with the removed buffers and those whose
# wires the router moved to make way)
[[goal]]
figure = "cells_removed"
max = 1889

[[goal]]
figure = "cells_added"
max = 5917

[[goal]]
figure = "nets_rerouted"
max = 3307
