include = "signoff/prawn_slice.limits.toml"
# the patched copy's design description (make eco-designs)
design = "build/eco/designs/prawn_slice_eco.json"

# the late change (sink logit) built into the closed frozen slice
[files]
synth = "build/prawn_slice_eco/synth/prawn_slice.v"
def = "build/prawn_slice_eco/final/prawn_slice.def"
gds = "build/prawn_slice_eco/final/prawn_slice.gds"

# The ECO starts from the closed frozen route before fill, which
# make prawn_slice_eco-final writes as DEF. Nothing lies above M6, which the
# top owns.
[frozen]
start = "build/prawn_slice_eco/frozen/prawn_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the sink logit is an ECO of the softmax unit on the closed slice, whose outline, pins and unchanged cells stay as they are"
# written by eco/frozen_except.py: 956 cells removed and 66 moved; 2565 added and 149 resized in place are not listed
except = [
  # removed
  "hold23551",
  "hold23978",
  "hold23979",
  "hold24073",
  "hold24074",
  "hold24075",
  "hold24076",
  "hold24145",
  "hold24146",
  "hold24240",
  "hold24241",
  "hold24281",
  "hold24643",
  "hold24644",
  "hold28383",
  "hold28908",
  "hold28991",
  "hold30924",
  "hold30931",
  "hold31550",
  "hold31585",
  "hold31598",
  "hold31648",
  "hold32478",
  "hold32504",
  "hold32528",
  "hold32544",
  "hold32550",
  "hold32573",
  "hold32664",
  "hold32669",
  "hold32691",
  "hold32876",
  "rebuffer10828",
  "rebuffer11939",
  "rebuffer12947",
  "rebuffer13398",
  "rebuffer13399",
  "rebuffer13654",
  "rebuffer13864",
  "rebuffer13874",
  "rebuffer14361",
  "rebuffer14821",
  "rebuffer14823",
  "rebuffer14824",
  "rebuffer15427",
  "rebuffer15428",
  "rebuffer18287",
  "rebuffer18352",
  "rebuffer18353",
  "rebuffer18382",
  "rebuffer18404",
  "rebuffer18541",
  "rebuffer18545",
  "rebuffer18547",
  "rebuffer18611",
  "rebuffer19180",
  "rebuffer19234",
  "rebuffer19582",
  "rebuffer19590",
  "rebuffer19735",
  "rebuffer19736",
  "rebuffer19737",
  "rebuffer19883",
  "rebuffer20076",
  "rebuffer20077",
  "rebuffer20078",
  "rebuffer20079",
  "rebuffer20080",
  "rebuffer21108",
  "rebuffer21134",
  "rebuffer21135",
  "rebuffer21150",
  "rebuffer21151",
  "rebuffer29720",
  "rebuffer29721",
  "rebuffer29723",
  "rebuffer29763",
  "rebuffer7094",
  "rebuffer7578",
  "rebuffer7579",
  "rebuffer7581",
  "rebuffer7582",
  "rebuffer7604",
  "rebuffer7750",
  "rebuffer8361",
  "rebuffer8362",
  "rebuffer8363",
  "rebuffer8364",
  "rebuffer8369",
  "rebuffer8370",
  "rebuffer8371",
  "remap20126",
  "remap20186",
  "remap20187",
  "remap20267",
  "remap20268",
  "remap20297",
  "remap20299",
  "remap20301",
  "remap21373",
  "u_attend._2871_",
  "u_attend._2873_",
  "u_attend._2878_",
  "u_attend._2959_",
  "u_attend._2960_",
  "u_attend._2962_",
  "u_attend._2963_",
  "u_attend.u_banks._0691_",
  "u_attend.u_banks._0694_",
  "u_attend.u_banks._0696_",
  "u_attend.u_banks._0697_",
  "u_attend.u_banks._0698_",
  "u_attend.u_banks._0699_",
  "u_attend.u_banks._0700_",
  "u_attend.u_banks._0924_",
  "u_attend.u_banks._0952_",
  "u_attend.u_banks.u_ab_0._004_",
  "u_attend.u_banks.u_ab_0._006_",
  "u_attend.u_banks.u_ab_1._004_",
  "u_attend.u_banks.u_ab_1._006_",
  "u_attend.u_banks.u_ab_2._004_",
  "u_attend.u_banks.u_ab_2._006_",
  "u_attend.u_banks.u_ab_3._003_",
  "u_attend.u_banks.u_ab_3._004_",
  "u_attend.u_banks.u_ab_4._005_",
  "u_attend.u_banks.u_ab_4._008_",
  "u_attend.u_banks.u_ab_5._003_",
  "u_attend.u_banks.u_ab_5._004_",
  "u_attend.u_banks.u_ab_6._005_",
  "u_attend.u_banks.u_ab_6._006_",
  "u_attend.u_banks.u_ab_7._005_",
  "u_attend.u_banks.u_ab_7._006_",
  "u_attend.u_merge.g_add[0].u_add._1622_",
  "u_attend.u_merge.g_add[1].u_add._1579_",
  "u_attend.u_merge.g_add[2].u_add._1877_",
  "u_attend.u_merge.g_add[2].u_add._1878_",
  "u_attend.u_merge.g_add[2].u_add._1879_",
  "u_attend.u_merge.g_add[2].u_add._1880_",
  "u_attend.u_merge.g_add[2].u_add._1881_",
  "u_attend.u_merge.g_add[2].u_add._1882_",
  "u_attend.u_merge.g_add[2].u_add._1883_",
  "u_attend.u_merge.g_add[2].u_add._1884_",
  "u_attend.u_merge.g_add[2].u_add._1885_",
  "u_attend.u_merge.g_add[2].u_add._1886_",
  "u_attend.u_merge.g_add[2].u_add._1887_",
  "u_attend.u_softmax._27619_",
  "u_attend.u_softmax._28618_",
  "u_attend.u_softmax._28639_",
  "u_attend.u_softmax._28640_",
  "u_attend.u_softmax._28648_",
  "u_attend.u_softmax._28698_",
  "u_attend.u_softmax._28820_",
  "u_attend.u_softmax._29069_",
  "u_attend.u_softmax._29070_",
  "u_attend.u_softmax._29072_",
  "u_attend.u_softmax._29073_",
  "u_attend.u_softmax._29074_",
  "u_attend.u_softmax._29091_",
  "u_attend.u_softmax._29092_",
  "u_attend.u_softmax._29093_",
  "u_attend.u_softmax._29094_",
  "u_attend.u_softmax._29096_",
  "u_attend.u_softmax._29946_",
  "u_attend.u_softmax._30835_",
  "u_attend.u_softmax._30836_",
  "u_attend.u_softmax._30837_",
  "u_attend.u_softmax._30838_",
  "u_attend.u_softmax._30839_",
  "u_attend.u_softmax._30840_",
  "u_attend.u_softmax._30841_",
  "u_attend.u_softmax._30842_",
  "u_attend.u_softmax._30843_",
  "u_attend.u_softmax._30844_",
  "u_attend.u_softmax._30845_",
  "u_attend.u_softmax._30846_",
  "u_attend.u_softmax._30847_",
  "u_attend.u_softmax._30848_",
  "u_attend.u_softmax._31399_",
  "u_attend.u_softmax._31400_",
  "u_attend.u_softmax._31401_",
  "u_attend.u_softmax._31402_",
  "u_attend.u_softmax._31403_",
  "u_attend.u_softmax._31404_",
  "u_attend.u_softmax._31405_",
  "u_attend.u_softmax._31406_",
  "u_attend.u_softmax._31408_",
  "u_attend.u_softmax._31409_",
  "u_attend.u_softmax._31410_",
  "u_attend.u_softmax._31411_",
  "u_attend.u_softmax._31412_",
  "u_attend.u_softmax._31413_",
  "u_attend.u_softmax._31414_",
  "u_attend.u_softmax._31415_",
  "u_attend.u_softmax._31416_",
  "u_attend.u_softmax._36437_",
  "u_attend.u_softmax._36457_",
  "u_attend.u_softmax._36458_",
  "u_attend.u_softmax._36467_",
  "u_attend.u_softmax._36477_",
  "u_attend.u_softmax._36479_",
  "u_attend.u_softmax._36609_",
  "u_attend.u_softmax._36611_",
  "u_attend.u_softmax._36612_",
  "u_attend.u_softmax._36613_",
  "u_attend.u_softmax._36614_",
  "u_attend.u_softmax._36615_",
  "u_attend.u_softmax._36616_",
  "u_attend.u_softmax._36617_",
  "u_attend.u_softmax._36618_",
  "u_attend.u_softmax._36619_",
  "u_attend.u_softmax._36620_",
  "u_attend.u_softmax._36621_",
  "u_attend.u_softmax._36622_",
  "u_attend.u_softmax._36623_",
  "u_attend.u_softmax._36624_",
  "u_attend.u_softmax._36625_",
  "u_attend.u_softmax._36626_",
  "u_attend.u_softmax._36627_",
  "u_attend.u_softmax._36628_",
  "u_attend.u_softmax._36629_",
  "u_attend.u_softmax._36630_",
  "u_attend.u_softmax._36631_",
  "u_attend.u_softmax._36632_",
  "u_attend.u_softmax._36633_",
  "u_attend.u_softmax._36634_",
  "u_attend.u_softmax._36635_",
  "u_attend.u_softmax._36636_",
  "u_attend.u_softmax._36637_",
  "u_attend.u_softmax._36638_",
  "u_attend.u_softmax._36639_",
  "u_attend.u_softmax._36640_",
  "u_attend.u_softmax._36641_",
  "u_attend.u_softmax._36642_",
  "u_attend.u_softmax._36643_",
  "u_attend.u_softmax._36644_",
  "u_attend.u_softmax._36645_",
  "u_attend.u_softmax._36646_",
  "u_attend.u_softmax._36647_",
  "u_attend.u_softmax._36648_",
  "u_attend.u_softmax._36649_",
  "u_attend.u_softmax._36650_",
  "u_attend.u_softmax._36651_",
  "u_attend.u_softmax._36652_",
  "u_attend.u_softmax._36653_",
  "u_attend.u_softmax._36654_",
  "u_attend.u_softmax._36655_",
  "u_attend.u_softmax._36656_",
  "u_attend.u_softmax._36657_",
  "u_attend.u_softmax._36658_",
  "u_attend.u_softmax._36659_",
  "u_attend.u_softmax._36660_",
  "u_attend.u_softmax._36661_",
  "u_attend.u_softmax._36662_",
  "u_attend.u_softmax._36663_",
  "u_attend.u_softmax._36664_",
  "u_attend.u_softmax._36665_",
  "u_attend.u_softmax._36666_",
  "u_attend.u_softmax._36667_",
  "u_attend.u_softmax._36668_",
  "u_attend.u_softmax._36669_",
  "u_attend.u_softmax._36670_",
  "u_attend.u_softmax._36671_",
  "u_attend.u_softmax._36672_",
  "u_attend.u_softmax._36673_",
  "u_attend.u_softmax._36674_",
  "u_attend.u_softmax._36675_",
  "u_attend.u_softmax._36676_",
  "u_attend.u_softmax._36677_",
  "u_attend.u_softmax._36678_",
  "u_attend.u_softmax._36679_",
  "u_attend.u_softmax._36680_",
  "u_attend.u_softmax._36681_",
  "u_attend.u_softmax._36682_",
  "u_attend.u_softmax._36683_",
  "u_attend.u_softmax._36684_",
  "u_attend.u_softmax._36685_",
  "u_attend.u_softmax._36686_",
  "u_attend.u_softmax._36687_",
  "u_attend.u_softmax._36688_",
  "u_attend.u_softmax._36689_",
  "u_attend.u_softmax._36690_",
  "u_attend.u_softmax._36691_",
  "u_attend.u_softmax._36692_",
  "u_attend.u_softmax._36693_",
  "u_attend.u_softmax._36694_",
  "u_attend.u_softmax._36695_",
  "u_attend.u_softmax._36696_",
  "u_attend.u_softmax._36697_",
  "u_attend.u_softmax._36698_",
  "u_attend.u_softmax._36699_",
  "u_attend.u_softmax._36700_",
  "u_attend.u_softmax._36701_",
  "u_attend.u_softmax._36702_",
  "u_attend.u_softmax._36703_",
  "u_attend.u_softmax._36704_",
  "u_attend.u_softmax._36705_",
  "u_attend.u_softmax._36706_",
  "u_attend.u_softmax._36707_",
  "u_attend.u_softmax._36708_",
  "u_attend.u_softmax._36709_",
  "u_attend.u_softmax._36710_",
  "u_attend.u_softmax._36711_",
  "u_attend.u_softmax._36712_",
  "u_attend.u_softmax._36713_",
  "u_attend.u_softmax._36714_",
  "u_attend.u_softmax._36715_",
  "u_attend.u_softmax._36716_",
  "u_attend.u_softmax._36717_",
  "u_attend.u_softmax._36718_",
  "u_attend.u_softmax._36719_",
  "u_attend.u_softmax._36720_",
  "u_attend.u_softmax._36721_",
  "u_attend.u_softmax._36722_",
  "u_attend.u_softmax._36723_",
  "u_attend.u_softmax._36724_",
  "u_attend.u_softmax._36725_",
  "u_attend.u_softmax._36726_",
  "u_attend.u_softmax._36727_",
  "u_attend.u_softmax._36728_",
  "u_attend.u_softmax._36729_",
  "u_attend.u_softmax._36730_",
  "u_attend.u_softmax._36731_",
  "u_attend.u_softmax._36732_",
  "u_attend.u_softmax._36733_",
  "u_attend.u_softmax._36734_",
  "u_attend.u_softmax._36736_",
  "u_attend.u_softmax._36737_",
  "u_attend.u_softmax._36738_",
  "u_attend.u_softmax._36739_",
  "u_attend.u_softmax._36740_",
  "u_attend.u_softmax._36741_",
  "u_attend.u_softmax._36742_",
  "u_attend.u_softmax._36743_",
  "u_attend.u_softmax._36744_",
  "u_attend.u_softmax._36745_",
  "u_attend.u_softmax._36746_",
  "u_attend.u_softmax._36747_",
  "u_attend.u_softmax._36748_",
  "u_attend.u_softmax._36749_",
  "u_attend.u_softmax._36750_",
  "u_attend.u_softmax._36751_",
  "u_attend.u_softmax._36752_",
  "u_attend.u_softmax._36753_",
  "u_attend.u_softmax._36754_",
  "u_attend.u_softmax._36755_",
  "u_attend.u_softmax._36756_",
  "u_attend.u_softmax._36757_",
  "u_attend.u_softmax._36758_",
  "u_attend.u_softmax._36759_",
  "u_attend.u_softmax._36760_",
  "u_attend.u_softmax._36761_",
  "u_attend.u_softmax._36762_",
  "u_attend.u_softmax._36763_",
  "u_attend.u_softmax._36764_",
  "u_attend.u_softmax._36765_",
  "u_attend.u_softmax._36766_",
  "u_attend.u_softmax._36767_",
  "u_attend.u_softmax._36768_",
  "u_attend.u_softmax._36769_",
  "u_attend.u_softmax._36770_",
  "u_attend.u_softmax._36771_",
  "u_attend.u_softmax._36772_",
  "u_attend.u_softmax._36773_",
  "u_attend.u_softmax._36774_",
  "u_attend.u_softmax._36775_",
  "u_attend.u_softmax._36776_",
  "u_attend.u_softmax._36777_",
  "u_attend.u_softmax._36778_",
  "u_attend.u_softmax._36779_",
  "u_attend.u_softmax._36780_",
  "u_attend.u_softmax._36781_",
  "u_attend.u_softmax._36782_",
  "u_attend.u_softmax._36783_",
  "u_attend.u_softmax._36784_",
  "u_attend.u_softmax._36785_",
  "u_attend.u_softmax._36786_",
  "u_attend.u_softmax._36787_",
  "u_attend.u_softmax._36788_",
  "u_attend.u_softmax._36789_",
  "u_attend.u_softmax._36790_",
  "u_attend.u_softmax._36791_",
  "u_attend.u_softmax._36792_",
  "u_attend.u_softmax._36793_",
  "u_attend.u_softmax._36794_",
  "u_attend.u_softmax._36795_",
  "u_attend.u_softmax._36796_",
  "u_attend.u_softmax._36797_",
  "u_attend.u_softmax._36798_",
  "u_attend.u_softmax._36799_",
  "u_attend.u_softmax._36800_",
  "u_attend.u_softmax._36801_",
  "u_attend.u_softmax._36802_",
  "u_attend.u_softmax._36803_",
  "u_attend.u_softmax._36804_",
  "u_attend.u_softmax._36805_",
  "u_attend.u_softmax._36806_",
  "u_attend.u_softmax._36807_",
  "u_attend.u_softmax._36808_",
  "u_attend.u_softmax._36809_",
  "u_attend.u_softmax._36810_",
  "u_attend.u_softmax._36811_",
  "u_attend.u_softmax._36812_",
  "u_attend.u_softmax._36813_",
  "u_attend.u_softmax._36814_",
  "u_attend.u_softmax._36815_",
  "u_attend.u_softmax._36816_",
  "u_attend.u_softmax._36817_",
  "u_attend.u_softmax._36818_",
  "u_attend.u_softmax._36819_",
  "u_attend.u_softmax._36820_",
  "u_attend.u_softmax._36821_",
  "u_attend.u_softmax._36822_",
  "u_attend.u_softmax._36823_",
  "u_attend.u_softmax._36824_",
  "u_attend.u_softmax._36825_",
  "u_attend.u_softmax._36826_",
  "u_attend.u_softmax._36827_",
  "u_attend.u_softmax._36828_",
  "u_attend.u_softmax._36829_",
  "u_attend.u_softmax._36830_",
  "u_attend.u_softmax._36831_",
  "u_attend.u_softmax._36832_",
  "u_attend.u_softmax._36833_",
  "u_attend.u_softmax._36834_",
  "u_attend.u_softmax._36835_",
  "u_attend.u_softmax._36836_",
  "u_attend.u_softmax._36837_",
  "u_attend.u_softmax._36838_",
  "u_attend.u_softmax._36839_",
  "u_attend.u_softmax._36840_",
  "u_attend.u_softmax._36841_",
  "u_attend.u_softmax._36842_",
  "u_attend.u_softmax._36843_",
  "u_attend.u_softmax._36844_",
  "u_attend.u_softmax._36845_",
  "u_attend.u_softmax._36846_",
  "u_attend.u_softmax._36847_",
  "u_attend.u_softmax._36848_",
  "u_attend.u_softmax._36849_",
  "u_attend.u_softmax._36850_",
  "u_attend.u_softmax._36851_",
  "u_attend.u_softmax._36852_",
  "u_attend.u_softmax._36853_",
  "u_attend.u_softmax._36854_",
  "u_attend.u_softmax._36855_",
  "u_attend.u_softmax._36856_",
  "u_attend.u_softmax._36857_",
  "u_attend.u_softmax._36882_",
  "u_attend.u_softmax._36883_",
  "u_attend.u_softmax._36884_",
  "u_attend.u_softmax._36885_",
  "u_attend.u_softmax._36886_",
  "u_attend.u_softmax._36887_",
  "u_attend.u_softmax._36888_",
  "u_attend.u_softmax._36889_",
  "u_attend.u_softmax._36890_",
  "u_attend.u_softmax._36891_",
  "u_attend.u_softmax._36892_",
  "u_attend.u_softmax._36893_",
  "u_attend.u_softmax._36894_",
  "u_attend.u_softmax._36895_",
  "u_attend.u_softmax._36896_",
  "u_attend.u_softmax._36897_",
  "u_attend.u_softmax._36898_",
  "u_attend.u_softmax._36899_",
  "u_attend.u_softmax._36900_",
  "u_attend.u_softmax._36901_",
  "u_attend.u_softmax._36902_",
  "u_attend.u_softmax._36903_",
  "u_attend.u_softmax._36904_",
  "u_attend.u_softmax._36905_",
  "u_attend.u_softmax._36906_",
  "u_attend.u_softmax._36907_",
  "u_attend.u_softmax._36908_",
  "u_attend.u_softmax._36909_",
  "u_attend.u_softmax._36910_",
  "u_attend.u_softmax._36911_",
  "u_attend.u_softmax._36912_",
  "u_attend.u_softmax._36913_",
  "u_attend.u_softmax._36914_",
  "u_attend.u_softmax._36915_",
  "u_attend.u_softmax._36916_",
  "u_attend.u_softmax._36917_",
  "u_attend.u_softmax._36918_",
  "u_attend.u_softmax._36919_",
  "u_attend.u_softmax._36920_",
  "u_attend.u_softmax._36921_",
  "u_attend.u_softmax._36922_",
  "u_attend.u_softmax._36923_",
  "u_attend.u_softmax._36924_",
  "u_attend.u_softmax._36925_",
  "u_attend.u_softmax._38026_",
  "u_attend.u_softmax._38027_",
  "u_attend.u_softmax._38048_",
  "u_attend.u_softmax._38049_",
  "u_attend.u_softmax._38050_",
  "u_attend.u_softmax._38051_",
  "u_attend.u_softmax._38052_",
  "u_attend.u_softmax._38053_",
  "u_attend.u_softmax._38054_",
  "u_attend.u_softmax._38173_",
  "u_attend.u_softmax._38174_",
  "u_attend.u_softmax._38175_",
  "u_attend.u_softmax._38176_",
  "u_attend.u_softmax._38177_",
  "u_attend.u_softmax._38178_",
  "u_attend.u_softmax._38179_",
  "u_attend.u_softmax._38234_",
  "u_attend.u_softmax._38237_",
  "u_attend.u_softmax._38238_",
  "u_attend.u_softmax._38239_",
  "u_attend.u_softmax._38240_",
  "u_attend.u_softmax._38241_",
  "u_attend.u_softmax._38242_",
  "u_attend.u_softmax._38243_",
  "u_attend.u_softmax._38244_",
  "u_attend.u_softmax._38245_",
  "u_attend.u_softmax._38246_",
  "u_attend.u_softmax._38247_",
  "u_attend.u_softmax._38248_",
  "u_attend.u_softmax._38249_",
  "u_attend.u_softmax._38250_",
  "u_attend.u_softmax._38251_",
  "u_attend.u_softmax._38252_",
  "u_attend.u_softmax._38253_",
  "u_attend.u_softmax._38254_",
  "u_attend.u_softmax._38255_",
  "u_attend.u_softmax._38256_",
  "u_attend.u_softmax._38257_",
  "u_attend.u_softmax._38258_",
  "u_attend.u_softmax._38260_",
  "u_attend.u_softmax._38261_",
  "u_attend.u_softmax._38262_",
  "u_attend.u_softmax._38263_",
  "u_attend.u_softmax._38264_",
  "u_attend.u_softmax._38265_",
  "u_attend.u_softmax._38270_",
  "u_attend.u_softmax._38271_",
  "u_attend.u_softmax._38272_",
  "u_attend.u_softmax._38273_",
  "u_attend.u_softmax._38274_",
  "u_attend.u_softmax._38275_",
  "u_attend.u_softmax._38276_",
  "u_attend.u_softmax._38277_",
  "u_attend.u_softmax._38278_",
  "u_attend.u_softmax._38279_",
  "u_attend.u_softmax._38280_",
  "u_attend.u_softmax._38281_",
  "u_attend.u_softmax._38282_",
  "u_attend.u_softmax._38283_",
  "u_attend.u_softmax._38284_",
  "u_attend.u_softmax._38285_",
  "u_attend.u_softmax._38287_",
  "u_attend.u_softmax._38288_",
  "u_attend.u_softmax._38289_",
  "u_attend.u_softmax._38290_",
  "u_attend.u_softmax._38291_",
  "u_attend.u_softmax._38292_",
  "u_attend.u_softmax._38293_",
  "u_attend.u_softmax._38524_",
  "u_attend.u_softmax._38525_",
  "u_attend.u_softmax._38526_",
  "u_attend.u_softmax._38527_",
  "u_attend.u_softmax._38528_",
  "u_attend.u_softmax._38529_",
  "u_attend.u_softmax._38530_",
  "u_attend.u_softmax._38531_",
  "u_attend.u_softmax._38532_",
  "u_attend.u_softmax._38533_",
  "u_attend.u_softmax._38534_",
  "u_attend.u_softmax._38719_",
  "u_attend.u_softmax._38720_",
  "u_attend.u_softmax._39206_",
  "u_attend.u_softmax._39207_",
  "u_attend.u_softmax._39289_",
  "u_attend.u_softmax._39290_",
  "u_attend.u_softmax._39291_",
  "u_attend.u_softmax._39292_",
  "u_attend.u_softmax._39489_",
  "u_attend.u_softmax._39490_",
  "u_attend.u_softmax._39491_",
  "u_attend.u_softmax._39492_",
  "u_attend.u_softmax._39493_",
  "u_attend.u_softmax._39494_",
  "u_attend.u_softmax._39495_",
  "u_attend.u_softmax._39496_",
  "u_attend.u_softmax._39497_",
  "u_attend.u_softmax._39498_",
  "u_attend.u_softmax._39499_",
  "u_attend.u_softmax._39500_",
  "u_attend.u_softmax._39501_",
  "u_attend.u_softmax._39502_",
  "u_attend.u_softmax._39503_",
  "u_attend.u_softmax._39504_",
  "u_attend.u_softmax._39505_",
  "u_attend.u_softmax._39506_",
  "u_attend.u_softmax._39507_",
  "u_attend.u_softmax._39508_",
  "u_attend.u_softmax._39509_",
  "u_attend.u_softmax._39510_",
  "u_attend.u_softmax._39511_",
  "u_attend.u_softmax._39512_",
  "u_attend.u_softmax._39513_",
  "u_attend.u_softmax._39514_",
  "u_attend.u_softmax._39515_",
  "u_attend.u_softmax._39516_",
  "u_attend.u_softmax._39517_",
  "u_attend.u_softmax._39518_",
  "u_attend.u_softmax._39519_",
  "u_attend.u_softmax._39520_",
  "u_attend.u_softmax._39521_",
  "u_attend.u_softmax._39522_",
  "u_attend.u_softmax._39523_",
  "u_attend.u_softmax._39524_",
  "u_attend.u_softmax._39525_",
  "u_attend.u_softmax._39526_",
  "u_attend.u_softmax._39527_",
  "u_attend.u_softmax._39528_",
  "u_attend.u_softmax._39529_",
  "u_attend.u_softmax._39530_",
  "u_attend.u_softmax._39531_",
  "u_attend.u_softmax._39532_",
  "u_attend.u_softmax._39533_",
  "u_attend.u_softmax._39534_",
  "u_attend.u_softmax._39535_",
  "u_attend.u_softmax._39536_",
  "u_attend.u_softmax._39537_",
  "u_attend.u_softmax._39538_",
  "u_attend.u_softmax._39539_",
  "u_attend.u_softmax._39540_",
  "u_attend.u_softmax._39541_",
  "u_attend.u_softmax._39542_",
  "u_attend.u_softmax._39543_",
  "u_attend.u_softmax._39544_",
  "u_attend.u_softmax._39545_",
  "u_attend.u_softmax._39546_",
  "u_attend.u_softmax._39547_",
  "u_attend.u_softmax._39548_",
  "u_attend.u_softmax._39549_",
  "u_attend.u_softmax._39550_",
  "u_attend.u_softmax._39551_",
  "u_attend.u_softmax._39552_",
  "u_attend.u_softmax._39553_",
  "u_attend.u_softmax._39554_",
  "u_attend.u_softmax._39555_",
  "u_attend.u_softmax._39556_",
  "u_attend.u_softmax._39557_",
  "u_attend.u_softmax._39558_",
  "u_attend.u_softmax._39559_",
  "u_attend.u_softmax._39560_",
  "u_attend.u_softmax._39561_",
  "u_attend.u_softmax._39562_",
  "u_attend.u_softmax._39563_",
  "u_attend.u_softmax._39564_",
  "u_attend.u_softmax._39565_",
  "u_attend.u_softmax._39566_",
  "u_attend.u_softmax._39567_",
  "u_attend.u_softmax._39568_",
  "u_attend.u_softmax._39569_",
  "u_attend.u_softmax._39570_",
  "u_attend.u_softmax._39571_",
  "u_attend.u_softmax._39572_",
  "u_attend.u_softmax._39573_",
  "u_attend.u_softmax._39574_",
  "u_attend.u_softmax._39575_",
  "u_attend.u_softmax._39576_",
  "u_attend.u_softmax._39577_",
  "u_attend.u_softmax._39578_",
  "u_attend.u_softmax._39579_",
  "u_attend.u_softmax._39580_",
  "u_attend.u_softmax._39581_",
  "u_attend.u_softmax._39582_",
  "u_attend.u_softmax._39583_",
  "u_attend.u_softmax._39584_",
  "u_attend.u_softmax._39585_",
  "u_attend.u_softmax._39586_",
  "u_attend.u_softmax._39587_",
  "u_attend.u_softmax._39588_",
  "u_attend.u_softmax._39589_",
  "u_attend.u_softmax._39590_",
  "u_attend.u_softmax._39591_",
  "u_attend.u_softmax._39592_",
  "u_attend.u_softmax._39593_",
  "u_attend.u_softmax._39594_",
  "u_attend.u_softmax._39595_",
  "u_attend.u_softmax._39596_",
  "u_attend.u_softmax._39597_",
  "u_attend.u_softmax._39598_",
  "u_attend.u_softmax._39599_",
  "u_attend.u_softmax._39600_",
  "u_attend.u_softmax._39601_",
  "u_attend.u_softmax._39602_",
  "u_attend.u_softmax._39603_",
  "u_attend.u_softmax._39604_",
  "u_attend.u_softmax._39605_",
  "u_attend.u_softmax._39606_",
  "u_attend.u_softmax._39607_",
  "u_attend.u_softmax._39608_",
  "u_attend.u_softmax._39609_",
  "u_attend.u_softmax._39610_",
  "u_attend.u_softmax._39611_",
  "u_attend.u_softmax._39612_",
  "u_attend.u_softmax._39613_",
  "u_attend.u_softmax._39614_",
  "u_attend.u_softmax._39615_",
  "u_attend.u_softmax._39616_",
  "u_attend.u_softmax._39617_",
  "u_attend.u_softmax._39618_",
  "u_attend.u_softmax._39619_",
  "u_attend.u_softmax._39620_",
  "u_attend.u_softmax._39621_",
  "u_attend.u_softmax._39622_",
  "u_attend.u_softmax._39623_",
  "u_attend.u_softmax._39624_",
  "u_attend.u_softmax._39625_",
  "u_attend.u_softmax._39626_",
  "u_attend.u_softmax._39627_",
  "u_attend.u_softmax._39628_",
  "u_attend.u_softmax._39629_",
  "u_attend.u_softmax._39630_",
  "u_attend.u_softmax._39631_",
  "u_attend.u_softmax._39632_",
  "u_attend.u_softmax._39633_",
  "u_attend.u_softmax._39634_",
  "u_attend.u_softmax._39635_",
  "u_attend.u_softmax._39636_",
  "u_attend.u_softmax._39637_",
  "u_attend.u_softmax._39638_",
  "u_attend.u_softmax._39639_",
  "u_attend.u_softmax._39640_",
  "u_attend.u_softmax._39641_",
  "u_attend.u_softmax._39642_",
  "u_attend.u_softmax._39643_",
  "u_attend.u_softmax._39644_",
  "u_attend.u_softmax._39645_",
  "u_attend.u_softmax._39646_",
  "u_attend.u_softmax._39647_",
  "u_attend.u_softmax._39648_",
  "u_attend.u_softmax._39649_",
  "u_attend.u_softmax._39650_",
  "u_attend.u_softmax._39651_",
  "u_attend.u_softmax._39652_",
  "u_attend.u_softmax._39653_",
  "u_attend.u_softmax._39654_",
  "u_attend.u_softmax._39655_",
  "u_attend.u_softmax._39656_",
  "u_attend.u_softmax._39657_",
  "u_attend.u_softmax._39658_",
  "u_attend.u_softmax._39659_",
  "u_attend.u_softmax._39660_",
  "u_attend.u_softmax._39661_",
  "u_attend.u_softmax._39662_",
  "u_attend.u_softmax._39663_",
  "u_attend.u_softmax._39664_",
  "u_attend.u_softmax._39665_",
  "u_attend.u_softmax._39666_",
  "u_attend.u_softmax._39667_",
  "u_attend.u_softmax._39669_",
  "u_attend.u_softmax._39670_",
  "u_attend.u_softmax._39671_",
  "u_attend.u_softmax._39672_",
  "u_attend.u_softmax._40066_",
  "u_attend.u_softmax._40067_",
  "u_attend.u_softmax._40068_",
  "u_attend.u_softmax._40069_",
  "u_attend.u_softmax._40070_",
  "u_attend.u_softmax._40071_",
  "u_attend.u_softmax._40072_",
  "u_attend.u_softmax._40073_",
  "u_attend.u_softmax._40074_",
  "u_attend.u_softmax._40075_",
  "u_attend.u_softmax._40076_",
  "u_attend.u_softmax._40077_",
  "u_attend.u_softmax._40078_",
  "u_attend.u_softmax._40079_",
  "u_attend.u_softmax._40080_",
  "u_attend.u_softmax._40081_",
  "u_attend.u_softmax._40082_",
  "u_attend.u_softmax._40083_",
  "u_attend.u_softmax._40084_",
  "u_attend.u_softmax._40085_",
  "u_attend.u_softmax._40086_",
  "u_attend.u_softmax._40087_",
  "u_attend.u_softmax._40088_",
  "u_attend.u_softmax._40089_",
  "u_attend.u_softmax._40090_",
  "u_attend.u_softmax._40091_",
  "u_attend.u_softmax._40092_",
  "u_attend.u_softmax._40093_",
  "u_attend.u_softmax._40094_",
  "u_attend.u_softmax._40095_",
  "u_attend.u_softmax._40096_",
  "u_attend.u_softmax._40097_",
  "u_attend.u_softmax._40098_",
  "u_attend.u_softmax._40099_",
  "u_attend.u_softmax._40100_",
  "u_attend.u_softmax._40101_",
  "u_attend.u_softmax._40102_",
  "u_attend.u_softmax._40103_",
  "u_attend.u_softmax._40104_",
  "u_attend.u_softmax._40107_",
  "u_attend.u_softmax._40110_",
  "u_attend.u_softmax._40111_",
  "u_attend.u_softmax._40112_",
  "u_attend.u_softmax._40113_",
  "u_attend.u_softmax._40114_",
  "u_attend.u_softmax._40115_",
  "u_attend.u_softmax._40116_",
  "u_attend.u_softmax._40117_",
  "u_attend.u_softmax._40118_",
  "u_attend.u_softmax._40119_",
  "u_attend.u_softmax._40120_",
  "u_attend.u_softmax._40121_",
  "u_attend.u_softmax._40122_",
  "u_attend.u_softmax._40123_",
  "u_attend.u_softmax._40124_",
  "u_attend.u_softmax._40125_",
  "u_attend.u_softmax._40126_",
  "u_attend.u_softmax._40127_",
  "u_attend.u_softmax._40128_",
  "u_attend.u_softmax._40129_",
  "u_attend.u_softmax._40130_",
  "u_attend.u_softmax._40131_",
  "u_attend.u_softmax._40132_",
  "u_attend.u_softmax._40133_",
  "u_attend.u_softmax._40134_",
  "u_attend.u_softmax._40135_",
  "u_attend.u_softmax._40136_",
  "u_attend.u_softmax._40137_",
  "u_attend.u_softmax._40138_",
  "u_attend.u_softmax._40139_",
  "u_attend.u_softmax._40140_",
  "u_attend.u_softmax._40141_",
  "u_attend.u_softmax._40142_",
  "u_attend.u_softmax._40143_",
  "u_attend.u_softmax._40144_",
  "u_attend.u_softmax._40145_",
  "u_attend.u_softmax._40146_",
  "u_attend.u_softmax._40147_",
  "u_attend.u_softmax._40148_",
  "u_attend.u_softmax._40149_",
  "u_attend.u_softmax._40150_",
  "u_attend.u_softmax._40151_",
  "u_attend.u_softmax._40152_",
  "u_attend.u_softmax._40153_",
  "u_attend.u_softmax._40154_",
  "u_attend.u_softmax._40155_",
  "u_attend.u_softmax._40156_",
  "u_attend.u_softmax._40157_",
  "u_attend.u_softmax._40158_",
  "u_attend.u_softmax._40159_",
  "u_attend.u_softmax._40160_",
  "u_attend.u_softmax._40161_",
  "u_attend.u_softmax._40162_",
  "u_attend.u_softmax._40163_",
  "u_attend.u_softmax._40164_",
  "u_attend.u_softmax._40165_",
  "u_attend.u_softmax._40166_",
  "u_attend.u_softmax._40167_",
  "u_attend.u_softmax._40168_",
  "u_attend.u_softmax._40169_",
  "u_attend.u_softmax._40170_",
  "u_attend.u_softmax._40171_",
  "u_attend.u_softmax._40172_",
  "u_attend.u_softmax._40173_",
  "u_attend.u_softmax._40174_",
  "u_attend.u_softmax._40175_",
  "u_attend.u_softmax._41666_",
  "u_attend.u_softmax._41687_",
  "u_attend.u_softmax._41688_",
  "u_attend.u_softmax._41689_",
  "u_attend.u_softmax._41690_",
  "u_attend.u_softmax._41691_",
  "u_attend.u_softmax._41692_",
  "u_attend.u_softmax._41693_",
  "u_attend.u_softmax._41694_",
  "u_attend.u_softmax._41695_",
  "u_attend.u_softmax._41696_",
  "u_attend.u_softmax._41697_",
  "u_attend.u_softmax._41698_",
  "u_attend.u_softmax._41699_",
  "u_attend.u_softmax._41700_",
  "u_attend.u_softmax._41701_",
  "u_attend.u_softmax._41702_",
  "u_attend.u_softmax._41703_",
  "u_attend.u_softmax._41704_",
  "u_attend.u_softmax._41705_",
  "u_attend.u_softmax._41706_",
  "u_attend.u_softmax._41707_",
  "u_attend.u_softmax._41708_",
  "u_attend.u_softmax._41709_",
  "u_attend.u_softmax._41711_",
  "u_attend.u_softmax._43994_",
  "u_attend.u_softmax._43995_",
  "u_attend.u_softmax._43996_",
  "u_attend.u_softmax._43997_",
  "u_attend.u_softmax._43998_",
  "u_attend.u_softmax._44003_",
  "u_attend.u_softmax.clockgate$_100",
  "u_attend.u_softmax.clockgate$_101",
  "u_attend.u_softmax.clockgate$_102",
  "u_attend.u_softmax.clockgate$_103",
  "u_attend.u_softmax.clockgate$_104",
  "u_attend.u_softmax.clockgate$_105",
  "u_attend.u_softmax.clockgate$_106",
  "u_attend.u_softmax.clockgate$_107",
  "u_attend.u_softmax.clockgate$_108",
  "u_attend.u_softmax.clockgate$_109",
  "u_attend.u_softmax.clockgate$_110",
  "u_attend.u_softmax.clockgate$_111",
  "u_attend.u_softmax.clockgate$_112",
  "u_attend.u_softmax.clockgate$_113",
  "u_attend.u_softmax.clockgate$_114",
  "u_attend.u_softmax.clockgate$_115",
  "u_attend.u_softmax.clockgate$_116",
  "u_attend.u_softmax.clockgate$_117",
  "u_attend.u_softmax.clockgate$_118",
  "u_attend.u_softmax.clockgate$_119",
  "u_attend.u_softmax.clockgate$_120",
  "u_attend.u_softmax.clockgate$_121",
  "u_attend.u_softmax.clockgate$_122",
  "u_attend.u_softmax.clockgate$_123",
  "u_attend.u_softmax.clockgate$_67",
  "u_attend.u_softmax.clockgate$_68",
  "u_attend.u_softmax.clockgate$_69",
  "u_attend.u_softmax.clockgate$_70",
  "u_attend.u_softmax.clockgate$_71",
  "u_attend.u_softmax.clockgate$_72",
  "u_attend.u_softmax.clockgate$_73",
  "u_attend.u_softmax.clockgate$_74",
  "u_attend.u_softmax.clockgate$_75",
  "u_attend.u_softmax.clockgate$_76",
  "u_attend.u_softmax.clockgate$_77",
  "u_attend.u_softmax.clockgate$_78",
  "u_attend.u_softmax.clockgate$_79",
  "u_attend.u_softmax.clockgate$_80",
  "u_attend.u_softmax.clockgate$_81",
  "u_attend.u_softmax.clockgate$_82",
  "u_attend.u_softmax.clockgate$_83",
  "u_attend.u_softmax.clockgate$_84",
  "u_attend.u_softmax.clockgate$_85",
  "u_attend.u_softmax.clockgate$_86",
  "u_attend.u_softmax.clockgate$_87",
  "u_attend.u_softmax.clockgate$_88",
  "u_attend.u_softmax.clockgate$_89",
  "u_attend.u_softmax.clockgate$_90",
  "u_attend.u_softmax.clockgate$_91",
  "u_attend.u_softmax.clockgate$_92",
  "u_attend.u_softmax.clockgate$_93",
  "u_attend.u_softmax.clockgate$_94",
  "u_attend.u_softmax.clockgate$_95",
  "u_attend.u_softmax.clockgate$_96",
  "u_attend.u_softmax.clockgate$_97",
  "u_attend.u_softmax.clockgate$_98",
  "u_attend.u_softmax.clockgate$_99",
  # moved
  "rebuffer30047",
  "rebuffer30585",
  "rebuffer5033",
  "rebuffer5055",
  "remap18134",
  "u_attend.u_banks._0752_",
  "u_attend.u_merge.g_add[0].u_add._1888_",
  "u_attend.u_merge.g_add[1].u_add._1455_",
  "u_attend.u_merge.g_add[1].u_add._2070_",
  "u_attend.u_merge.g_add[1].u_add._2076_",
  "u_attend.u_merge.g_add[1].u_add._2079_",
  "u_attend.u_merge.g_add[2].u_add._1643_",
  "u_attend.u_merge.g_add[2].u_add._1965_",
  "u_attend.u_merge.g_add[2].u_add._1967_",
  "u_attend.u_merge.g_add[2].u_add._2052_",
  "u_attend.u_merge.g_add[2].u_add._2098_",
  "u_attend.u_merge.g_add[2].u_add._2126_",
  "u_attend.u_merge.g_add[2].u_add._2139_",
  "u_attend.u_merge.g_add[2].u_add._2237_",
  "u_attend.u_merge.g_add[2].u_add._2238_",
  "u_attend.u_merge.g_add[2].u_add._2356_",
  "u_attend.u_merge.g_add[2].u_add._2358_",
  "u_attend.u_merge.g_add[3].u_add._1836_",
  "u_attend.u_merge.g_add[3].u_add._2068_",
  "u_attend.u_merge.g_add[3].u_add._2084_",
  "u_attend.u_merge.g_add[3].u_add._2150_",
  "u_attend.u_merge.g_add[3].u_add._2159_",
  "u_attend.u_merge.g_add[3].u_add._2161_",
  "u_attend.u_merge.g_add[3].u_add._2199_",
  "u_attend.u_merge.g_add[3].u_add._2224_",
  "u_attend.u_merge.g_add[3].u_add._2236_",
  "u_attend.u_merge.g_add[3].u_add._2247_",
  "u_attend.u_softmax._27376_",
  "u_attend.u_softmax._28295_",
  "u_attend.u_softmax._28474_",
  "u_attend.u_softmax.l[2][22]$_DFFE_PP_",
  "u_attend.u_softmax.l[2][5]$_DFFE_PP_",
  "u_attend.u_softmax.l[3][23]$_DFFE_PP_",
  "u_attend.u_softmax.l[3][24]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[0][0]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[0][21]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[0][3]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[0][4]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[1][21]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[1][23]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[1][3]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[2][3]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[3][21]$_DFFE_PP_",
  "u_attend.u_softmax.l_new[3][5]$_DFFE_PP_",
  "u_attend.u_softmax.m[1][4]$_DFFE_PP_",
  "u_attend.u_softmax.m_new[1][4]$_DFFE_PP_",
  "u_attend.u_softmax.m_new[1][6]$_DFFE_PP_",
  "u_attend.u_softmax.m_new[1][9]$_DFFE_PP_",
  "u_attend.u_softmax.operand_a[10]$_DFF_P_",
  "u_attend.u_softmax.operand_a[12]$_DFF_P_",
  "u_attend.u_softmax.operand_a[14]$_DFF_P_",
  "u_attend.u_softmax.operand_a[16]$_DFF_P_",
  "u_attend.u_softmax.operand_a[17]$_DFF_P_",
  "u_attend.u_softmax.operand_b[11]$_DFF_P_",
  "u_attend.u_softmax.operand_b[13]$_DFF_P_",
  "u_attend.u_softmax.u_add._1320_",
  "u_attend.u_softmax.u_add._1349_",
  "u_attend.u_softmax.u_add._1378_",
  "u_attend.u_softmax.u_add._1984_",
  "u_attend.u_softmax.u_add._2210_",
  "u_score._08965_",
]

# slice port budgets, derived in the budgets document: every port is
# registered on both sides, so each boundary path is one flop-to-flop cycle
# split between the spine and the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/prawn_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prawn_slice_shift.sdc"]

# The sink run of the patched bench. The design's own twelve runs are the
# frozen ones on the patched copy; sign-off takes at most twelve in a bench,
# so the run that tests the change stands as a bench of its own.
[[extra_bench]]
top = "prawn_tb"
files = [
  "build/eco/src/rtl/spine/prawn_ahb_slave.sv",
  "build/eco/src/rtl/spine/prawn_broadcast.sv",
  "build/eco/src/rtl/spine/prawn_control.sv",
  "build/eco/src/rtl/spine/prawn_intake.sv",
  "build/eco/src/rtl/spine/prawn_output_packer.sv",
  "build/eco/src/rtl/spine/prawn_pass_status.sv",
  "build/eco/src/rtl/spine/prawn_quantizer.sv",
  "build/eco/src/rtl/spine/prawn_read_scheduler.sv",
  "build/eco/src/rtl/spine/prawn_reg_bridge.sv",
  "build/eco/src/rtl/spine/prawn_regs.sv",
  "build/eco/src/rtl/spine/prawn_reset_ctrl.sv",
  "build/eco/src/rtl/spine/prawn_slice_port.sv",
  "build/eco/src/rtl/spine/prawn_tile_buffer.sv",
  "build/eco/src/rtl/prawn_mla.sv",
  "build/eco/src/tb/prawn_tb.sv"
]
plusargs = ["+test=sink +seed=1 +cases=build/eco/src/tests/cases"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# full-load window of the sustained workload
[power]
# the patched bench reads the patched cases, so its runs carry +cases=
workload = "+test=workload +cases=build/eco/src/tests/cases"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The key beat's pass-last flag reaches the score array's beat tag, but no
# logic reads that field, so synthesis drops it; the port stays at the
# boundary that the spine drives.
[[allow]]
what = "unread_input"
names = ["bk_pass_last"]
reason = "the pass-last flag of the key beat is kept in the score array's beat tag, which no logic reads"

# scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# the sink logit adds 137 flops to the frozen slice's 27,601
[[goal]]
figure = "registers"
min = 27738
max = 27738
